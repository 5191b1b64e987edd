`timescale 1ns / 1ps

module swa_tb;

  import swa_model::*;
  import swa_tb_env::*;

  localparam real CameraPeriod = 13.468;
  localparam int LeadIn = 300;

  // flush offsets of the wrap run, in cycles after cpl_ takes the completion, and its blank between frames
  localparam int FlushFirst = 1;
  localparam int FlushLast = 12;
  localparam int WrapBlank = 450;

  // camera words into the frame that finds its stream's slots full before one is released
  localparam int OverflowWords = 300;

  // completions held while the FIFO overflows, in ns
  localparam real OverflowHold = 100_000.0;

  // The last frame of the short_frames run has line blanking: GapLines lines of an odd number of words, each but
  // the last followed by 1, 2, ..., GapMax cycles with camN_valid low in turn. An odd line moves the count of
  // words stored since the capture reset by an odd step, so its GapLines - 1 gaps fall at every value of that
  // count modulo 64, the span of the FIFO's pointers (a 32-word FIFO), and every value modulo 8 gets gaps of
  // each length.
  localparam int GapLines = 65;
  localparam int GapMax = 8;
  localparam int GapLineWords[4] = '{5, 7, 9, 11};

  // camera words into a block before its first beats are surely in the macros
  localparam int FillingWords = 40;

  // the SSD's next CQ entry at the core reset, the tag of the old completion delivered late for it, and the
  // cycles that u_cpl polls that entry with the tag in flight again
  localparam int StaleEntry = 20;
  localparam logic [15:0] StaleCid = 16'd3;
  localparam int StaleHold = 1500;

  // camera cycles between frames of camera 3 after the core reset
  localparam int CoreResetBlank = 1200;

  // camera words kept between an eof and a reset or enable change, three times the camera driver's window
  localparam int EofMargin = 48;

  // A one-cycle capture reset in a blank, with its stream awake: the first word of the frame after the next
  // eof comes ResetReady camera cycles after the release and must be stored. The eof ends a frame of
  // ResetLostWords, which starts after the release, so the camera driver's settle is shortened to ResetSettle.
  localparam int ResetReady = 12;
  localparam int ResetLostWords = 8;
  localparam int ResetSettle = 8;
  localparam int ResetBlank = 80;

  // The release run posts the completion that frees a held slot later by one core cycle in each trial,
  // from ReleaseFirst to ReleaseLast core cycles after the first word of a frame that waits for that slot.
  // Each such frame starts on a camera edge less than PhaseWindow after a core edge. The window is narrower
  // than the 3.768 ns by which the periods differ, so from one trial to the next the slot frees at most one
  // camera cycle later, and the first trial that overflows frees it in the camera cycle after the overflow.
  localparam int ReleaseFirst = 36;
  localparam int ReleaseLast = 50;
  localparam int ReleaseWords = 300;
  localparam real PhaseWindow = 2.0;

  // A drop that clears two started frames: the SSD holds the completions of two frames of HeldWords, so a
  // short frame waits whole in the FIFO, and the frame after it is cleared soon after its first word. A capture
  // reset is low from ClearResetAt to ClearResetAt + 1 camera periods after that word, and CTRL.enable falls
  // about ClearDisableAt camera cycles after it and rises again ClearDisableHold core cycles later.
  localparam int HeldWords = 64;
  localparam int ClearResetFirst = 6;
  localparam int ClearResetSecond = 40;
  localparam int ClearResetAt = 5;
  localparam int ClearDisableFirst = 5;
  localparam int ClearDisableSecond = 30;
  localparam int ClearDisableAt = 4;
  localparam int ClearDisableHold = 60;

  // Both slots of each stream held by frames of HeldWords, and a frame of WaitWords waiting behind them, which
  // leaves 4 to 11 words in the FIFO with no capture write possible. An uncontended read of a held block then
  // starts with five beats in hand, three cycles after the nominal 7.
  localparam int WaitWords = 10;
  localparam int WaitLine = 4;
  localparam int HeldLatency = 10;

  // The pause run begins with stream 2's LBA ring and the index ring at RingFirst, shortened to RingSecond
  // after RingBlocks blocks
  localparam int RingFirst = 5;
  localparam int RingSecond = 2;
  localparam int RingBlocks = 4;

  // The pause run ends with the stop sequence of the integration guide, once for each disable delay from 0
  // to StopLast core cycles after the first core edge that follows the camera edge sampling a frame's eof
  localparam int StopLast = 16;
  localparam int StopWords = 16;
  localparam int StopLine = 8;
  localparam int StopPolls = 4000;
  localparam int StopSettle = 300;

  // cycles from a completion outside the CQ to the SQ and index reads after it, which must find the command
  // branch busy within the last 8 cycles, then idle for 8 to 15
  localparam int CompletionDelays[2] = '{2, 10};

  // cycles that a half closed with CTRL.run clear waits before the ring registers are written
  localparam int HeldCycles = 200;

  // core cycles that the pause run holds its blocks with CTRL.run clear, far beyond the 16 idle cycles after
  // which a branch gate closes, and the cycles it then allows for their three commands
  localparam int PauseCycles = 600;
  localparam int ResumeCycles = 400;

  // core cycles to look for a place to enable a stream or to reset the core, a little more than one frame
  // of a block
  localparam int SearchCycles = 3000;

  // The late_word run holds the first word of a frame at camera 0's pins, with clk_cam0 stopped, while
  // CTRL.enable[0] is cleared. The disable drop's flush begins FlushStart core edges after the edge that
  // samples the write's address phase: CTRL takes the write at the next edge, the segment's input register
  // one edge later, and the 16 cycles of waiting start at the edge after that. The stream is enabled
  // LateEnable words before the lead-in's eof, and LateBlank keeps the gap before the frame under the 32
  // cycles of STATUS.active, so the partition's clock runs while clk_cam0 is stopped.
  localparam int FlushStart = 19;
  localparam int LateLeadIn = 100;
  localparam int LateEnable = 60;
  localparam int LateBlank = 20;
  localparam int LateWords = 64;

  // The cam_reset run ends with a frame of stream 0 whose first word is written into the FIFO on a camera edge
  // that lags a core edge by WindowLag, and rst_cam0_n falls WindowDelay plus WindowCycles core periods after
  // that edge. The skipped lead-in ends just before the frame, so the partition's clock runs throughout.
  localparam real WindowLag = 3.0;
  localparam real WindowTolerance = 0.3;
  localparam real WindowDelay = 0.3;
  localparam int WindowCycles = 2;
  localparam int WindowWords = 40;
  localparam int WindowSearch = 24;

  // The cam_reset run then holds rst_cam1_n low while stream 1 is enabled with the others and cleared again.
  // Its disable drop finds the FIFO empty and then waits only for the capture side, so STATUS.busy must read 0
  // within HeldResetPolls (a poll takes four core cycles) and stay 0 for HeldResetCycles after the disable,
  // while the ring registers of stream 1 are written and the stop sequence runs with the reset still low.
  localparam int HeldResetLead = 20;
  localparam int HeldResetWords = 12;
  localparam int HeldResetLine = 4;
  localparam int HeldResetPolls = 50;
  localparam int HeldResetCycles = 2000;
  localparam int HeldResetFlushPolls = 500;
  localparam logic [47:0] HeldResetBase = 48'h0456_7000_0000;
  localparam int HeldResetRing = 3;

  // clocks
  real core_period = 9.7;
  logic clk_core = 0;
  logic clk_cam0 = 0;
  logic clk_cam1 = 0;
  logic clk_cam2 = 0;
  logic clk_cam3 = 0;

  // camera edges sit an odd number of picoseconds off the core edges; both half periods are even
  // in picoseconds, which keeps every camera edge off every core edge
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // the late_word run stops clk_cam0 low, and it rises again half a period after cam0_stop clears
  bit cam0_stop = 0;

  initial begin
    #1.001;
    forever begin
      #(CameraPeriod / 2.0) clk_cam0 = ~clk_cam0;
      if (!clk_cam0 && cam0_stop)
        wait (!cam0_stop);
    end
  end

  initial begin
    #2.229;
    forever #(CameraPeriod / 2.0) clk_cam1 = ~clk_cam1;
  end

  initial begin
    #3.457;
    forever #(CameraPeriod / 2.0) clk_cam2 = ~clk_cam2;
  end

  initial begin
    #4.685;
    forever #(CameraPeriod / 2.0) clk_cam3 = ~clk_cam3;
  end

  // resets
  logic rst_core_n = 1;
  logic rst_cam0_n;
  logic rst_cam1_n;
  logic rst_cam2_n;
  logic rst_cam3_n;
  bit core_release = 0;

  // rst_core_n is released on a clk_core edge, like every other input driven from here
  always @(posedge clk_core)
    if (core_release) begin
      rst_core_n <= 1'b1;
      core_release = 0;
    end

  // ports
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [31:0] cam0_data;
  logic        cam0_valid;
  logic        cam0_eol;
  logic        cam0_eof;
  logic [31:0] cam1_data;
  logic        cam1_valid;
  logic        cam1_eol;
  logic        cam1_eof;
  logic [31:0] cam2_data;
  logic        cam2_valid;
  logic        cam2_eol;
  logic        cam2_eof;
  logic [31:0] cam3_data;
  logic        cam3_valid;
  logic        cam3_eol;
  logic        cam3_eof;

  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [17:4]  fetch_req_addr;
  logic [5:0]   fetch_req_beats;
  logic [7:0]   fetch_req_tag;
  logic         fetch_rsp_valid;
  logic [127:0] fetch_rsp_data;
  logic [7:0]   fetch_rsp_tag;
  logic         fetch_rsp_last;
  logic         fetch_rsp_error;

  logic         cpl_valid;
  logic         cpl_ready;
  logic [17:4]  cpl_addr;
  logic [127:0] cpl_data;

  logic         db_valid;
  logic         db_cq;
  logic [15:0]  db_value;

  logic [47:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  swa_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .clk_cam0        (clk_cam0),
    .rst_cam0_n      (rst_cam0_n),
    .cam0_data       (cam0_data),
    .cam0_valid      (cam0_valid),
    .cam0_eol        (cam0_eol),
    .cam0_eof        (cam0_eof),
    .clk_cam1        (clk_cam1),
    .rst_cam1_n      (rst_cam1_n),
    .cam1_data       (cam1_data),
    .cam1_valid      (cam1_valid),
    .cam1_eol        (cam1_eol),
    .cam1_eof        (cam1_eof),
    .clk_cam2        (clk_cam2),
    .rst_cam2_n      (rst_cam2_n),
    .cam2_data       (cam2_data),
    .cam2_valid      (cam2_valid),
    .cam2_eol        (cam2_eol),
    .cam2_eof        (cam2_eof),
    .clk_cam3        (clk_cam3),
    .rst_cam3_n      (rst_cam3_n),
    .cam3_data       (cam3_data),
    .cam3_valid      (cam3_valid),
    .cam3_eol        (cam3_eol),
    .cam3_eof        (cam3_eof),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_beats (fetch_req_beats),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_error (fetch_rsp_error),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_addr        (cpl_addr),
    .cpl_data        (cpl_data),
    .db_valid        (db_valid),
    .db_cq           (db_cq),
    .db_value        (db_value),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (48'h0),
    .scan_out        (scan_out)
  );

  swa_tb_ahb u_ahb (
    .clk    (clk_core),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  swa_tb_ssd u_ssd (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_beats (fetch_req_beats),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_error (fetch_rsp_error),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_addr        (cpl_addr),
    .cpl_data        (cpl_data),
    .db_valid        (db_valid),
    .db_cq           (db_cq),
    .db_value        (db_value)
  );

  swa_tb_camera #(.Id(0)) u_cam0 (
    .clk   (clk_cam0),
    .rst_n (rst_cam0_n),
    .data  (cam0_data),
    .valid (cam0_valid),
    .eol   (cam0_eol),
    .eof   (cam0_eof)
  );

  swa_tb_camera #(.Id(1)) u_cam1 (
    .clk   (clk_cam1),
    .rst_n (rst_cam1_n),
    .data  (cam1_data),
    .valid (cam1_valid),
    .eol   (cam1_eol),
    .eof   (cam1_eof)
  );

  swa_tb_camera #(.Id(2)) u_cam2 (
    .clk   (clk_cam2),
    .rst_n (rst_cam2_n),
    .data  (cam2_data),
    .valid (cam2_valid),
    .eol   (cam2_eol),
    .eof   (cam2_eof)
  );

  swa_tb_camera #(.Id(3)) u_cam3 (
    .clk   (clk_cam3),
    .rst_n (rst_cam3_n),
    .data  (cam3_data),
    .valid (cam3_valid),
    .eol   (cam3_eol),
    .eof   (cam3_eof)
  );


  // core-side checks after each release of rst_core_n
  int high_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges <= 2 && (fetch_req_ready || cpl_ready || fetch_rsp_valid || db_valid))
        fail($sformatf("fetch_req_ready %0d cpl_ready %0d fetch_rsp_valid %0d db_valid %0d sampled %0d cycles after rst_core_n rose, inside the internal core reset",
                       fetch_req_ready, cpl_ready, fetch_rsp_valid, db_valid, high_edges));
      if (high_edges <= 258 && cpl_ready)
        fail($sformatf("cpl_ready high %0d cycles after rst_core_n rose, before the CQ clear can have ended",
                       high_edges));
    end
  end

  // configuration that software writes
  logic [47:0] lba_base[4];
  int lba_blocks[4];
  logic [47:0] index_base = 48'h0000_8000_0000;
  int index_blocks = 64;
  logic [63:0] window_value = 64'h0000_0042_8004_0000;
  logic [31:0] nsid_value = 32'h0000_0001;
  logic [31:0] ctrl = 0;

  string test_name = "sustained";
  longint watchdog_ns = 400_000;
  int window_cycles = WindowCycles;
  int expect_lost[4] = '{0, 0, 0, 0};
  logic [3:0] expect_overflow = 0;
  bit quiet = 0;

  // helpers over the four cameras
  function automatic void camera_frame(int n, int words, int line, int blank, bit measure = 0, int gap = 0);
    case (n)
      0: u_cam0.add_frame(words, line, blank, measure, gap);
      1: u_cam1.add_frame(words, line, blank, measure, gap);
      2: u_cam2.add_frame(words, line, blank, measure, gap);
      default: u_cam3.add_frame(words, line, blank, measure, gap);
    endcase
  endfunction

  function automatic void camera_enable(int n, bit on);
    case (n)
      0: u_cam0.set_enable(on);
      1: u_cam1.set_enable(on);
      2: u_cam2.set_enable(on);
      default: u_cam3.set_enable(on);
    endcase
  endfunction

  function automatic void camera_core_reset();
    u_cam0.core_reset();
    u_cam1.core_reset();
    u_cam2.core_reset();
    u_cam3.core_reset();
  endfunction

  function automatic bit camera_idle(int n);
    case (n)
      0: return u_cam0.idle();
      1: return u_cam1.idle();
      2: return u_cam2.idle();
      default: return u_cam3.idle();
    endcase
  endfunction

  function automatic int camera_to_eof(int n);
    case (n)
      0: return u_cam0.cycles_to_eof();
      1: return u_cam1.cycles_to_eof();
      2: return u_cam2.cycles_to_eof();
      default: return u_cam3.cycles_to_eof();
    endcase
  endfunction

  function automatic bit camera_between(int n);
    case (n)
      0: return u_cam0.frame_words() == 0 && u_cam0.plan.size() > 0;
      1: return u_cam1.frame_words() == 0 && u_cam1.plan.size() > 0;
      2: return u_cam2.frame_words() == 0 && u_cam2.plan.size() > 0;
      default: return u_cam3.frame_words() == 0 && u_cam3.plan.size() > 0;
    endcase
  endfunction

  function automatic int camera_to_start(int n);
    case (n)
      0: return u_cam0.cycles_to_start();
      1: return u_cam1.cycles_to_start();
      2: return u_cam2.cycles_to_start();
      default: return u_cam3.cycles_to_start();
    endcase
  endfunction

  // words of the frame on the port, between low and high out of 100
  function automatic bit camera_in_part(int n, int low, int high);
    int position;
    int words;
    case (n)
      0: begin position = u_cam0.frame_position(); words = u_cam0.frame_words(); end
      1: begin position = u_cam1.frame_position(); words = u_cam1.frame_words(); end
      2: begin position = u_cam2.frame_position(); words = u_cam2.frame_words(); end
      default: begin position = u_cam3.frame_position(); words = u_cam3.frame_words(); end
    endcase
    return words > 0 && 100 * position >= low * words && 100 * position <= high * words;
  endfunction

  function automatic bit camera_streaming(int n, int margin);
    case (n)
      0: return u_cam0.streaming(margin);
      1: return u_cam1.streaming(margin);
      2: return u_cam2.streaming(margin);
      default: return u_cam3.streaming(margin);
    endcase
  endfunction

  function automatic int camera_block_words(int n);
    case (n)
      0: return u_cam0.block_words();
      1: return u_cam1.block_words();
      2: return u_cam2.block_words();
      default: return u_cam3.block_words();
    endcase
  endfunction

  function automatic void camera_seed(logic [31:0] seed);
    u_cam0.seed = seed;
    u_cam1.seed = seed;
    u_cam2.seed = seed;
    u_cam3.seed = seed;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic camera_negedge(int n);
    case (n)
      0: @(negedge clk_cam0);
      1: @(negedge clk_cam1);
      2: @(negedge clk_cam2);
      default: @(negedge clk_cam3);
    endcase
  endtask

  function automatic void camera_reset_settle(int n, int settle);
    case (n)
      0: u_cam0.reset_settle = settle;
      1: u_cam1.reset_settle = settle;
      2: u_cam2.reset_settle = settle;
      default: u_cam3.reset_settle = settle;
    endcase
  endfunction

  // returns on the camera edge where the reset is released
  task automatic camera_reset_pulse(int n, int length);
    int released;
    case (n)
      0: begin
        released = u_cam0.releases;
        u_cam0.pulse_reset(length);
        while (u_cam0.releases <= released)
          @(posedge clk_cam0);
      end
      1: begin
        released = u_cam1.releases;
        u_cam1.pulse_reset(length);
        while (u_cam1.releases <= released)
          @(posedge clk_cam1);
      end
      2: begin
        released = u_cam2.releases;
        u_cam2.pulse_reset(length);
        while (u_cam2.releases <= released)
          @(posedge clk_cam2);
      end
      default: begin
        released = u_cam3.releases;
        u_cam3.pulse_reset(length);
        while (u_cam3.releases <= released)
          @(posedge clk_cam3);
      end
    endcase
  endtask

  task automatic camera_posedge(int n);
    case (n)
      0: @(posedge clk_cam0);
      1: @(posedge clk_cam1);
      2: @(posedge clk_cam2);
      default: @(posedge clk_cam3);
    endcase
  endtask

  function automatic bit camera_eof_driven(int n);
    case (n)
      0: return cam0_valid && cam0_eof;
      1: return cam1_valid && cam1_eof;
      2: return cam2_valid && cam2_eof;
      default: return cam3_valid && cam3_eof;
    endcase
  endfunction

  function automatic bit camera_first_driven(int n, int words);
    case (n)
      0: return u_cam0.frame_words() == words && u_cam0.frame_position() == 1;
      1: return u_cam1.frame_words() == words && u_cam1.frame_position() == 1;
      2: return u_cam2.frame_words() == words && u_cam2.frame_position() == 1;
      default: return u_cam3.frame_words() == words && u_cam3.frame_position() == 1;
    endcase
  endfunction

  // a block that the model closed and a drop then cleared from the FIFO: never announced, no ring position
  function automatic void uncloses_last(int n);
    void'(streams[n].withdraw());
  endfunction

  // release rst_core_n on an edge and make an access in the cycle that follows
  // ID and STATUS answer at once inside the internal core reset, every other register holds the transfer
  task automatic release_core(input logic [31:0] nsid_first, input bit status_first = 0);
    logic [31:0] rdata;
    bit error;
    int waits;
    @(posedge clk_core);
    #1.0;
    core_release = 1;
    if (status_first) begin
      u_ahb.transfer(0, RegStatus, 32'h0, 3'd2, rdata, error, waits);
      check(!error && waits == 1, $sformatf("ahb: STATUS read in the first cycle after rst_core_n rose took %0d wait states%s",
                                            waits, error ? " and got ERROR" : ""));
      check(rdata[0] == 1'b0, "STATUS.ready set in the first cycle after rst_core_n rose");
      u_ahb.transfer(1, RegNsid, nsid_first, 3'd2, rdata, error, waits);
      check(!error, "ahb: write in the second cycle after rst_core_n rose got ERROR");
    end else begin
      u_ahb.transfer(1, RegNsid, nsid_first, 3'd2, rdata, error, waits);
      check(!error, "ahb: write in the first cycle after rst_core_n rose got ERROR");
      check(waits >= 1, "ahb: write in the first cycle after rst_core_n rose completed inside the internal core reset");
    end
    nsid = nsid_first;
    u_ahb.expect_read(RegNsid, nsid_first, 32'hFFFF_FFFF);
  endtask

  task automatic power_on();
    #0.5;
    rst_core_n = 0;
    cycles(12);
    u_cam0.release_reset();
    u_cam1.release_reset();
    u_cam2.release_reset();
    u_cam3.release_reset();
    while (u_cam0.releases == 0 || u_cam1.releases == 0 || u_cam2.releases == 0 || u_cam3.releases == 0)
      cycles(1);
    cycles(4);
    release_core(nsid_value);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls = 0;
    bit early = high_edges < 250;
    u_ahb.read(RegStatus, status);
    if (early)
      check(!status[0], $sformatf("STATUS.ready set %0d cycles after rst_core_n rose, before the CQ clear", high_edges));
    while (!status[0] && polls < 200) begin
      cycles(4);
      u_ahb.read(RegStatus, status);
      polls++;
    end
    check(status[0], "STATUS.ready never set after reset");
  endtask

  // register reset values
  task automatic check_reset_values();
    u_ahb.expect_read(RegId, IdValue, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegCtrl, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegWindowLow, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegWindowHigh, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegIndexBaseLow, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegIndexBaseHigh, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegIndexBlocks, 32'h1, 32'h00FF_FFFF);
    for (int n = 0; n < 4; n++) begin
      u_ahb.expect_read(RegLbaBaseLow + 16'(16 * n), 32'h0, 32'hFFFF_FFFF);
      u_ahb.expect_read(RegLbaBaseHigh + 16'(16 * n), 32'h0, 32'h0000_FFFF);
      u_ahb.expect_read(RegLbaBlocks + 16'(16 * n), 32'h1, 32'h00FF_FFFF);
      u_ahb.expect_read(RegStream + 16'(16 * n), 32'h0, 32'hFFFF_FFFF);
      u_ahb.expect_read(RegRetired + 16'(4 * n), 32'h0, 32'hFFFF_FFFF);
    end
    u_ahb.expect_read(RegErrors, 32'h0, 32'h00FF_FFFF);
  endtask

  // software set-up: registers, then the SSD's I/O queues, then run
  task automatic configure();
    wait_ready();
    u_ahb.write(RegWindowLow, window_value[31:0]);
    u_ahb.write(RegWindowHigh, window_value[63:32]);
    u_ahb.write(RegNsid, nsid_value);
    for (int n = 0; n < 4; n++) begin
      u_ahb.write(RegLbaBaseLow + 16'(16 * n), lba_base[n][31:0]);
      u_ahb.write(RegLbaBaseHigh + 16'(16 * n), {16'h0, lba_base[n][47:32]});
      u_ahb.write(RegLbaBlocks + 16'(16 * n), 32'(lba_blocks[n]));
      streams[n].configure(lba_base[n], lba_blocks[n]);
    end
    u_ahb.write(RegIndexBaseLow, index_base[31:0]);
    u_ahb.write(RegIndexBaseHigh, {16'h0, index_base[47:32]});
    u_ahb.write(RegIndexBlocks, 32'(index_blocks));
    index.configure(index_base, index_blocks);
    window = window_value;
    nsid = nsid_value;
    u_ahb.expect_read(RegWindowHigh, window_value[63:32], 32'hFFFF_FFFF);
    u_ahb.expect_read(RegLbaBaseHigh + 16'h30, {16'h0, lba_base[3][47:32]}, 32'h0000_FFFF);
    u_ahb.expect_read(RegIndexBlocks, 32'(index_blocks), 32'h00FF_FFFF);
    u_ssd.create_queues();
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
  endtask

  function automatic bit eofs_clear(logic [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n] && (camera_to_eof(n) < EofMargin || camera_to_start(n) < EofMargin))
        return 0;
    return 1;
  endfunction

  // every camera mid-frame, so the FIFO pointers are apart and no eof falls near the reset
  function automatic bit cameras_streaming();
    for (int n = 0; n < 4; n++)
      if (!camera_streaming(n, EofMargin))
        return 0;
    return 1;
  endfunction

  // the stream whose data burst is on the fetch port, or -1
  function automatic int burst_stream();
    for (int n = 0; n < 4; n++)
      if (u_ssd.bursting(n))
        return n;
    return -1;
  endfunction

  // enable streams away from any eof or frame start, so the model knows which frame is the first, and keep
  // the camera plans away from the enable for a few cycles after it; the staggered cameras
  // can keep one of them near an eof for almost 200 cycles, so the search covers a frame and then fails
  task automatic enable_streams(logic [3:0] mask);
    int guard = 0;
    while (!eofs_clear(mask) && guard < SearchCycles) begin
      cycles(1);
      guard++;
    end
    if (!eofs_clear(mask)) begin
      fail($sformatf("bench: streams 0x%0h found no cycle %0d words clear of an eof in %0d cycles", mask, EofMargin,
                     SearchCycles));
      return;
    end
    ctrl = ctrl | {28'h0, mask};
    u_ahb.write(RegCtrl, ctrl);
    for (int n = 0; n < 4; n++)
      if (mask[n])
        camera_enable(n, 1);
    cycles(30);
  endtask

  task automatic wait_probes(longint limit_ns);
    while (u_ssd.probes_done < u_ssd.probes_queued && $realtime < limit_ns)
      cycles(16);
    if (u_ssd.probes_done != u_ssd.probes_queued) begin
      fail($sformatf("fetch: %0d of %0d probes returned", u_ssd.probes_done, u_ssd.probes_queued));
      u_ssd.report_state();
    end
  endtask

  task automatic flush_index();
    u_ahb.write(RegCtrl, ctrl | CtrlFlush);
    u_ahb.expect_read(RegCtrl, ctrl, 32'hFFFF_FFFF);
  endtask

  function automatic int unindexed();
    int count = 0;
    for (int n = 0; n < 4; n++)
      count += streams[n].retiring.size();
    return count;
  endfunction

  function automatic bit all_commanded();
    for (int n = 0; n < 4; n++)
      if (streams[n].announced.size() > 0)
        return 0;
    return 1;
  endfunction

  // wait for every block to reach the SSD and retire, then index the rest unless the run flushes itself
  task automatic drain(int limit_us, bit flush = 1);
    longint deadline;
    logic [31:0] retired;
    int stable = 0;

    // the watchdog bounds the frames; the limit counts from the last word
    while (!(camera_idle(0) && camera_idle(1) && camera_idle(2) && camera_idle(3)))
      cycles(64);
    deadline = longint'($realtime) + 1000 * longint'(limit_us);
    while (stable < 400 && $realtime < deadline) begin
      cycles(8);
      if (all_commanded() && u_ssd.idle())
        stable += 8;
      else
        stable = 0;
    end
    for (int n = 0; n < 4; n++)
      if (streams[n].announced.size() > 0)
        fail($sformatf("drain: %0d blocks of stream %0d never reached the SSD, the first %s", streams[n].announced.size(),
                       n, streams[n].announced[0].describe()));
    if (!u_ssd.idle()) begin
      fail("drain: the SSD still has commands or reads after the time limit");
      u_ssd.report_state();
    end
    for (int n = 0; n < 4; n++) begin
      retired = 0;
      while ($realtime < deadline) begin
        u_ahb.read(RegRetired + 16'(4 * n), retired);
        if (retired == 32'(streams[n].blocks))
          break;
        cycles(16);
      end
      check(retired == 32'(streams[n].blocks),
            $sformatf("RETIRED %0d reads %0d, expected %0d", n, retired, streams[n].blocks));
    end
    if (flush && unindexed() > 0) begin
      flush_index();
      while ($realtime < deadline && !(unindexed() == 0 && u_ssd.idle()))
        cycles(16);
    end
    check(!flush || unindexed() == 0, $sformatf("drain: %0d retired blocks never appeared in an index half",
                                                unindexed()));
    cycles(40);
  endtask

  task automatic final_checks(int lines[4]);
    logic [31:0] value;
    int tags;
    for (int n = 0; n < 4; n++) begin
      expect_overflow[n] = streams[n].overflowed;
      check(streams[n].ambiguous == 0, $sformatf("bench: stream %0d had a slot released while the FIFO was filling, so the model cannot tell whether it overflowed",
                                                 n));
    end
    u_ahb.read(RegStatus, value);
    check(value[7:4] == expect_overflow, $sformatf("STATUS.overflow is 0x%0h, expected 0x%0h", value[7:4],
                                                   expect_overflow));
    check(value[11:8] == 0, $sformatf("STATUS.active is 0x%0h with the cameras stopped", value[11:8]));
    tags = int'(value[20:16]);
    check(tags == 0, $sformatf("STATUS reports %0d tags in flight after the drain", tags));
    if (ctrl[3:0] != 0)
      check(value[12], $sformatf("STATUS.busy clear with CTRL.enable 0x%0h set", ctrl[3:0]));
    for (int n = 0; n < 4; n++) begin
      u_ahb.read(RegStream + 16'(16 * n), value);
      check(int'(value[15:0]) == streams[n].lost,
            $sformatf("STREAM %0d LOST reads %0d, expected %0d", n, value[15:0], streams[n].lost));
      if (lines[n] >= 0)
        check(int'(value[31:16]) == lines[n],
              $sformatf("STREAM %0d LINES reads %0d, expected %0d", n, value[31:16], lines[n]));
      check(streams[n].lines == lines[n] || lines[n] < 0,
            $sformatf("bench: model counted %0d lines on stream %0d, the test planned %0d", streams[n].lines, n,
                      lines[n]));
    end
    u_ahb.read(RegErrors, value);
    check(int'(value[7:0]) == (u_ssd.expect_status > 255 ? 255 : u_ssd.expect_status),
          $sformatf("ERRORS.status reads %0d, expected %0d", value[7:0], u_ssd.expect_status));
    check(int'(value[15:8]) == (u_ssd.expect_unknown_tag > 255 ? 255 : u_ssd.expect_unknown_tag),
          $sformatf("ERRORS.unknown_tag reads %0d, expected %0d", value[15:8], u_ssd.expect_unknown_tag));
    check(int'(value[23:16]) == (u_ssd.expect_cpl_address > 255 ? 255 : u_ssd.expect_cpl_address),
          $sformatf("ERRORS.cpl_addr reads %0d, expected %0d", value[23:16], u_ssd.expect_cpl_address));
  endtask

  // a frame plan, the same shape on every camera; the lead-in ends a frame that capture never sees
  task automatic plan_frames(int count, int words, int line, int blank, int stagger);
    for (int n = 0; n < 4; n++) begin
      camera_frame(n, LeadIn + stagger * n, LeadIn, 0);
      for (int f = 0; f < count; f++)
        camera_frame(n, words, line, blank);
    end
  endtask

  task automatic default_config();
    for (int n = 0; n < 4; n++) begin
      lba_base[n] = 48'h0123_4000_0000 + 48'h10_0000 * n;
      lba_blocks[n] = 4096;
    end
  endtask

  // sustained workload: four genlocked cameras, valid every cycle, frames of two whole blocks
  task automatic test_sustained();
    int lines[4] = '{8, 8, 8, 8};
    longint words = 0;
    int measured = 0;
    logic [31:0] value;
    real microseconds;
    real mbps;

    watchdog_ns = 400_000;
    configure();
    u_ssd.mixed_reads = 1;
    u_ssd.hold_completions = 3;
    u_ssd.completion_wait = 120;
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++) begin
      camera_frame(n, LeadIn, LeadIn, 0);
      for (int f = 0; f < 2; f++)
        camera_frame(n, 2 * BlockWords, 512, 0, 1);
    end
    cycles(3000);
    u_ahb.read(RegStatus, value);
    check(value[11:8] == 4'hF, $sformatf("sustained: STATUS.active reads 0x%0h with every camera running", value[11:8]));
    drain(150);
    final_checks(lines);

    measured = u_cam0.window_cycles;
    words = u_cam0.window_words + u_cam1.window_words + u_cam2.window_words + u_cam3.window_words;
    check(u_cam1.window_cycles == measured && u_cam2.window_cycles == measured && u_cam3.window_cycles == measured,
          "sustained: the cameras did not drive the same number of cycles");
    check(words == 4 * longint'(measured), $sformatf("sustained: %0d of %0d words in the window were accepted", words,
                                                     4 * measured));
    for (int n = 0; n < 4; n++)
      check(streams[n].blocks == 4, $sformatf("sustained: stream %0d closed %0d blocks, expected 4", n,
                                              streams[n].blocks));
    microseconds = measured * CameraPeriod / 1000.0;
    mbps = 4.0 * words / microseconds;
    $display("sustained: %0d words over %0d camera cycles (%0.3f us)", words, measured, microseconds);
    if (failures == 0 && measured > 0)
      $display("FIGURE sustained_mbps %0.1f", mbps);
  endtask

  // uncontended reads of held blocks while a short frame waits for a slot on every stream
  task automatic held_slot_reads();
    ssd_read reads[$];
    int closed[4];
    int guard = 0;
    bit ready = 0;

    u_ssd.hold_streams = 4'hF;
    for (int n = 0; n < 4; n++) begin
      closed[n] = streams[n].blocks;
      camera_frame(n, HeldWords, HeldWords, MinBlank);
      camera_frame(n, HeldWords, HeldWords, MinBlank);
      camera_frame(n, WaitWords, WaitLine, MinBlank);
    end
    while (!ready && guard < 20000) begin
      cycles(16);
      guard += 16;
      ready = u_ssd.pending.size() == 0 && u_ssd.outstanding.size() == 0;
      for (int n = 0; n < 4; n++)
        ready &= streams[n].blocks == closed[n] + 3 && $realtime - last_word[n] > 1000.0 &&
                 u_ssd.finished_block(n) != null;
    end
    check(ready, "fetch: the held blocks were not read, or the waiting frames not sent");
    cycles(200);
    u_ssd.request_gap = 24;

    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 4; n++)
        foreach (u_ssd.pool[i])
          if (u_ssd.pool[i].block != null && u_ssd.pool[i].block.stream == n && u_ssd.pool[i].block.slot == s) begin
            ssd_read request = u_ssd.probe(slot_address(n, s), 32, ProbeExpect);
            for (int b = 0; b < 32; b++)
              request.expect_data.push_back(u_ssd.pool[i].block.beat(b));
            reads.push_back(request);
          end
    wait_probes(longint'($realtime) + 20_000);
    check(reads.size() == 8, $sformatf("fetch: %0d held blocks found, expected 8", reads.size()));
    foreach (reads[i])
      check(reads[i].uncontended && reads[i].latency == HeldLatency,
            $sformatf("fetch: %suncontended read of a held block at 0x%05h with a frame waiting, accepted at cycle %0d: first beat after %0d cycles, expected %0d",
                      reads[i].uncontended ? "" : "not ", reads[i].address, reads[i].accepted, reads[i].latency,
                      HeldLatency));
    u_ssd.hold_streams = 0;
  endtask

  // SQ and index reads long after any command branch activity, and after a completion outside the CQ
  task automatic idle_command_reads();
    longint taken;
    int planned[3] = '{2, 2, 2};

    cycles(300);
    u_ssd.command_idle_known = 1;
    u_ssd.request_gap = 40;
    void'(u_ssd.probe(SqRegion + 18'h0400, 2, ProbeAny));
    void'(u_ssd.probe(IndexRegion + 18'h0200, 2, ProbeAny));
    wait_probes(longint'($realtime) + 10_000);

    // a completion outside the CQ is taken and dropped, so the port shows the branch's last busy cycle
    u_ssd.request_gap = 0;
    foreach (CompletionDelays[k])
      for (int source = 0; source < 2; source++) begin
        cycles(40);
        taken = u_ssd.cpl_accept_cycle;
        u_ssd.post_outside(14'h1280);
        while (u_ssd.cpl_accept_cycle == taken)
          cycles(1);
        cycles(CompletionDelays[k]);
        void'(u_ssd.probe(source == 1 ? IndexRegion + 18'(16 * k) : SqRegion + 18'(64 * k), 2, ProbeAny));
        wait_probes(longint'($realtime) + 10_000);
      end
    u_ssd.command_idle_known = 0;

    for (int k = 0; k < 3; k++)
      check(u_ssd.idle_requests[k] == planned[k],
            $sformatf("fetch: %0d SQ and index reads judged to take %0d cycles by their idle count, the test planned %0d",
                      u_ssd.idle_requests[k], 7 + k, planned[k]));
  endtask

  // fetch port: every region, uncontended latency, errors, free slots
  task automatic test_fetch();
    int lines[4] = '{4, 4, 3, 3};
    ssd_command last;
    logic [31:0] value;
    int retired = 0;
    int writing;
    int late;

    watchdog_ns = 450_000;
    configure();
    u_ssd.request_gap = 24;

    // idle: free slots read as zero
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < 2; s++) begin
        void'(u_ssd.probe(slot_address(n, s), 32, ProbeZero));
        void'(u_ssd.probe(slot_address(n, s) + 18'h0FF0, 1, ProbeZero));
        void'(u_ssd.probe(slot_address(n, s) + 18'h1800, 8, ProbeZero));
        void'(u_ssd.probe(slot_address(n, s) + 18'h1FF0, 1, ProbeZero));
      end
    u_ssd.probe_as_zero(slot_address(2, 1) + 18'h1000, ProbeZero);
    void'(u_ssd.probe(SqRegion, 4, ProbeAny));
    void'(u_ssd.probe(SqRegion + 18'h0FC0, 4, ProbeAny));
    void'(u_ssd.probe(IndexRegion, 8, ProbeAny));
    void'(u_ssd.probe(IndexRegion + 18'h0800, 32, ProbeAny));

    // outside a readable region
    void'(u_ssd.probe(CqRegion, 4, ProbeError));
    void'(u_ssd.probe(CqRegion + 18'h07F0, 1, ProbeError));
    void'(u_ssd.probe(UnmappedRegion, 8, ProbeError));
    void'(u_ssd.probe(18'h13000, 32, ProbeError));
    void'(u_ssd.probe(18'h20000, 32, ProbeError));
    u_ssd.probe_as_zero(18'h3F000, ProbeError);
    void'(u_ssd.probe(18'h3FFF0, 1, ProbeError));
    wait_probes(100_000);

    // after a long idle the branches may be gated
    cycles(300);
    for (int n = 0; n < 4; n++) begin
      void'(u_ssd.probe(slot_address(n, 1) + 18'h0400, 2, ProbeZero));
      void'(u_ssd.probe(SqRegion + 18'h0200, 2, ProbeAny));
    end
    u_ssd.request_gap = 60;
    wait_probes(150_000);

    // an idle command branch: no command yet, no camera, no flush
    idle_command_reads();

    // requests back to back to a gated partition wait in the router and must reach it in order
    cycles(300);
    u_ssd.request_gap = 0;
    for (int k = 0; k < 6; k++)
      void'(u_ssd.probe(slot_address(2, k % 2) + 18'(256 * k), 1 + k, ProbeZero));
    wait_probes(155_000);

    // a partition read a few cycles before is awake, so its next request takes the nominal latency
    u_ssd.request_gap = 2;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 3; k++)
        void'(u_ssd.probe(slot_address(n, k % 2) + 18'(16 * k), 4 + k, ProbeZero));
    wait_probes(160_000);
    check(u_ssd.awake_requests >= 8, $sformatf("fetch: only %0d requests to an awake stream", u_ssd.awake_requests));

    // one full and one short block per stream, each read uncontended
    u_ssd.request_gap = 24;
    u_ssd.read_bytes = 512;
    u_ssd.stall = 1;
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++) begin
      camera_frame(n, LeadIn + 53 * n, LeadIn, 0);
      camera_frame(n, BlockWords + 300 + 4 * n, 1024, 0);
    end

    // a slot that is being filled reads as written so far, in both slots
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < 4; n++) begin
        while (!(streams[n].blocks == k && camera_block_words(n) >= FillingWords) && $realtime < 200_000)
          cycles(4);
        u_ssd.probe_filling(n, 2);
      end

    // one tag left in flight keeps the command branch awake, so SQ and index reads take the nominal latency
    while (u_ssd.finished_blocks() < 8 && $realtime < 250_000)
      cycles(16);
    last = null;
    foreach (u_ssd.pool[i])
      if (u_ssd.pool[i].block.order == 1 && (last == null || u_ssd.pool[i].cid > last.cid))
        last = u_ssd.pool[i];
    if (last == null) begin
      fail("fetch: no second block of a stream was read");
      return;
    end
    while (u_ssd.pool.size() > 1)
      u_ssd.complete(u_ssd.pool[u_ssd.pool[0] == last ? 1 : 0]);
    while (retired < 7 && $realtime < 260_000) begin
      cycles(16);
      retired = 0;
      for (int n = 0; n < 4; n++) begin
        u_ahb.read(RegRetired + 16'(4 * n), value);
        retired += int'(value);
      end
    end
    note($sformatf("fetch: tag %0d alone in flight", last.cid));
    u_ssd.command_awake = 1;
    for (int k = 0; k < 3; k++) begin
      void'(u_ssd.probe(SqRegion + 18'(64 * k), 4, ProbeAny));
      void'(u_ssd.probe(IndexRegion + 18'h0800 + 18'(16 * k), 2, ProbeAny));
    end
    wait_probes(270_000);
    u_ssd.command_awake = 0;

    // an index command takes a tag while that one is still in flight
    flush_index();
    while (u_ssd.index_commands_seen == 0 && $realtime < 275_000)
      cycles(16);
    u_ssd.stall = 0;
    u_ssd.complete(last);
    drain(150);

    // back to back across sources: responses stay in request order
    u_ssd.request_gap = 0;
    for (int k = 0; k < 3; k++) begin
      void'(u_ssd.probe(slot_address(k, 0), 32, ProbeZero));
      void'(u_ssd.probe(SqRegion + 18'(64 * k), 4, ProbeAny));
      void'(u_ssd.probe(18'h30000 + 18'(16 * k), 3, ProbeError));
      void'(u_ssd.probe(slot_address(3 - k, 1) + 18'h0100, 8, ProbeZero));
      void'(u_ssd.probe(IndexRegion + 18'h0400, 5, ProbeAny));
    end
    wait_probes(280_000);
    held_slot_reads();

    // 512-byte reads one at a time, each uncontended, of blocks whose camera writes the other slot
    u_ssd.request_gap = 1;
    writing = u_ssd.writing_requests;
    late = u_ssd.late_requests;
    for (int n = 0; n < 2; n++) begin
      camera_frame(n, BlockWords, 512, 0);
      camera_frame(n, 2 * BlockWords, 512, 0);
      camera_frame(n, BlockWords, 512, 0);
    end
    drain(150);
    note($sformatf("fetch: %0d uncontended reads while their camera wrote, %0d of them past the bound",
                   u_ssd.writing_requests - writing, u_ssd.late_requests - late));
    check(u_ssd.writing_requests - writing >= 40,
          $sformatf("fetch: only %0d uncontended reads of a stream while its camera wrote",
                    u_ssd.writing_requests - writing));

    final_checks(lines);
    check(u_ssd.uncontended_requests > 40, $sformatf("fetch: only %0d uncontended requests measured",
                                                     u_ssd.uncontended_requests));
  endtask

  // frames that end mid-block, each followed by the minimum blank
  task automatic test_short_frames();
    int lines[4];

    watchdog_ns = 400_000;
    configure();
    u_ssd.mixed_reads = 1;
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++)
      camera_frame(n, LeadIn + 41 * n, LeadIn, 0);
    // every stream ends frames with one, two and three words in the last beat
    camera_frame(0, BlockWords + 517, 128, MinBlank);
    camera_frame(0, 2, 1, MinBlank);
    camera_frame(0, BlockWords, 256, 0);
    camera_frame(0, 703, 100, MinBlank);
    camera_frame(1, 3, 3, MinBlank);
    camera_frame(1, 2 * BlockWords + 1, 512, MinBlank);
    camera_frame(1, 514, 64, MinBlank);
    camera_frame(2, BlockWords - 1, 89, MinBlank);
    camera_frame(2, BlockWords + 1, BlockWords + 1, MinBlank);
    camera_frame(2, 6, 2, MinBlank);
    camera_frame(3, 128, 16, MinBlank);
    camera_frame(3, 2 * BlockWords, 1024, 0);
    camera_frame(3, 3, 1, MinBlank);
    camera_frame(3, 1502, 500, MinBlank);
    // then one frame with line blanking on every stream, whose LINES is its line count
    for (int n = 0; n < 4; n++)
      camera_frame(n, GapLines * GapLineWords[n], GapLineWords[n], 0, 0, GapMax);
    lines = '{GapLines, GapLines, GapLines, GapLines};
    drain(150);
    final_checks(lines);
    check(streams[0].blocks == 6 && streams[1].blocks == 6 && streams[2].blocks == 5 && streams[3].blocks == 6,
          $sformatf("short_frames: blocks per stream %0d %0d %0d %0d, expected 6 6 5 6", streams[0].blocks,
                    streams[1].blocks, streams[2].blocks, streams[3].blocks));
  endtask

  // the block of a whole-block frame is still in flight in the blank after it, which keeps the partition's
  // clock running through the reset
  task automatic reset_before_frame(int n);
    int guard = 0;
    while (!camera_idle(n) && guard < 20000) begin
      cycles(1);
      guard++;
    end
    camera_frame(n, BlockWords, 256, ResetBlank);
    camera_frame(n, ResetLostWords, ResetLostWords, 0);
    camera_frame(n, 300, 100, MinBlank);
    camera_reset_settle(n, ResetSettle);

    // the lost frame's first word leaves the camera ResetReady - ResetLostWords cycles after the release
    guard = 0;
    while (!(camera_between(n) && camera_to_start(n) == ResetReady - ResetLostWords + 1) && guard < 4000) begin
      camera_negedge(n);
      guard++;
    end
    if (guard == 4000) begin
      fail($sformatf("cam_reset: camera %0d never reached the blank before the short reset", n));
      return;
    end
    camera_reset_pulse(n, 1);
    note($sformatf("cam_reset: rst_cam%0d_n low for one cycle, next frame %0d cycles after the release", n, ResetReady));
  endtask

  realtime core_edge = 0;

  always @(posedge clk_core)
    core_edge = $realtime;

  function automatic real lag_of(realtime moment);
    real since = moment - core_edge;
    return since - core_period * $floor(since / core_period);
  endfunction

  function automatic string right(string text, int width);
    while (text.len() < width)
      text = {" ", text};
    return text;
  endfunction

  // stream 0 disabled, then enabled again in a lead-in that is skipped, and a capture reset delay core cycles
  // after the camera edge that writes the next frame's first word
  task automatic reset_after_write(int delay, output real lag);
    realtime written;
    int guard = 0;

    while (!camera_idle(0))
      cycles(1);
    ctrl[0] = 1'b0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(0, 0);

    // The lead-in starts well after the disable. A frame that starts before the capture side sees the
    // disable would be stored and then dropped, which counts in LOST.
    cycles(40);
    camera_frame(0, LateLeadIn, LateLeadIn, 0);
    while (!(u_cam0.frame_words() == LateLeadIn && camera_to_eof(0) <= LateEnable))
      cycles(1);
    ctrl[0] = 1'b1;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(0, 1);
    while (!camera_idle(0))
      @(posedge clk_cam0);

    // the word goes on the port at the next edge, is registered at the one after and written at the third
    do begin
      @(posedge clk_cam0);
      #0.5;
      written = $realtime - 0.5 + 3 * CameraPeriod;
      guard++;
    end while ((lag_of(written) < WindowLag - WindowTolerance || lag_of(written) > WindowLag + WindowTolerance)
               && guard < WindowSearch);
    check(guard < WindowSearch, $sformatf("cam_reset: no camera edge %0.1f ns after a core edge in %0d cycles",
                                          WindowLag, WindowSearch));
    camera_frame(0, WindowWords, WindowWords, 0);
    camera_frame(0, 300, 100, MinBlank);
    repeat (3) @(posedge clk_cam0);
    lag = lag_of($realtime);
    #(WindowDelay + delay * core_period);
    u_cam0.reset_now(2);
  endtask

  // two frames cleared by one drop: the short frame that waits whole in the FIFO behind two held blocks, and the
  // first words of the frame after it, by a capture reset or by a disable
  task automatic clear_two_frames(int n, bit reset);
    logic [31:0] value;
    int lost;
    int held_frame;
    int first_words = reset ? ClearResetFirst : ClearDisableFirst;
    int second_words = reset ? ClearResetSecond : ClearDisableSecond;
    int counted = reset ? 2 : 1;
    int guard = 0;
    string drop = reset ? "capture reset" : "disable";

    while (!(camera_idle(n) && streams[n].announced.size() == 0 && !u_ssd.stream_in_flight(n)) && guard < 40000) begin
      cycles(4);
      guard += 4;
    end
    u_ahb.read(RegStream + 16'(16 * n), value);
    lost = int'(value[15:0]);
    u_ssd.hold_streams[n] = 1'b1;
    held_frame = int'(streams[n].frame) + 1;
    camera_frame(n, HeldWords, HeldWords, MinBlank);
    camera_frame(n, HeldWords, HeldWords, MinBlank);
    camera_frame(n, first_words, first_words, MinBlank);
    camera_frame(n, second_words, second_words, MinBlank);

    // the second frame's first word is sampled at the next camera edge
    guard = 0;
    while (!camera_first_driven(n, second_words) && guard < 20000) begin
      camera_negedge(n);
      guard++;
    end
    camera_posedge(n);
    if (reset) begin
      repeat (ClearResetAt) camera_negedge(n);
      camera_reset_pulse(n, 1);
      streams[n].lost++;
    end else begin
      repeat (ClearDisableAt) camera_negedge(n);
      ctrl[n] = 1'b0;
      u_ahb.write(RegCtrl, ctrl);
      camera_enable(n, 0);
      cycles(ClearDisableHold);
      ctrl[n] = 1'b1;
      u_ahb.write(RegCtrl, ctrl);
      camera_enable(n, 1);
    end
    uncloses_last(n);
    expect_lost[n] += counted;

    // the completions go out once the second frame has passed, and the next frame comes after both slots are free
    while (!camera_idle(n))
      cycles(16);
    u_ssd.hold_streams[n] = 1'b0;
    while (u_ssd.stream_in_flight(n))
      cycles(16);
    cycles(200);
    camera_frame(n, 300, 100, MinBlank);
    while (!camera_idle(n) || streams[n].announced.size() > 0 || u_ssd.stream_in_flight(n) || streams[n].retiring.size() > 0)
      if (streams[n].retiring.size() > 0 && camera_idle(n) && streams[n].announced.size() == 0 &&
          !u_ssd.stream_in_flight(n)) begin
        cycles(40);
        flush_index();
        cycles(400);
      end else begin
        cycles(16);
      end
    u_ahb.read(RegStream + 16'(16 * n), value);
    check(int'(value[15:0]) - lost == counted && u_ssd.record_frame[n] == 30'(held_frame + 3),
          $sformatf("cam_reset: %s clearing a frame whole in the FIFO and the next one's first words on stream %0d: LOST moved by %0d and the next frame stored is frame %0d, expected %0d and %0d",
                    drop, n, int'(value[15:0]) - lost, u_ssd.record_frame[n], counted, held_frame + 3));
    note($sformatf("cam_reset: %s on stream %0d cleared two started frames, LOST moved by %0d, next frame %0d",
                   drop, n, int'(value[15:0]) - lost, u_ssd.record_frame[n]));
  endtask

  // each capture reset alone, in mid-traffic, while the SSD reads that stream
  task automatic test_cam_reset();
    int lines[4] = '{3, 3, 3, 3};
    logic [31:0] value;
    int lost;
    int records;
    int frame;
    real lag;
    bit indexed;
    bit passed;

    watchdog_ns = 700_000;
    configure();
    u_ssd.read_bytes = 512;
    enable_streams(4'hF);
    plan_frames(6, BlockWords, 256, 0, 61);
    for (int n = 0; n < 4; n++) begin
      int guard = 0;
      bit during_burst = 0;
      // between 200 and 1500 words into a block, so no block closes near the reset
      while (guard < 20000) begin
        int words = camera_block_words(n);
        bit placed = streams[n].blocks >= 1 && words >= 200 && words <= 1500 && camera_to_eof(n) > 400;
        during_burst = u_ssd.bursting(n);
        if (placed && (during_burst || words >= 1400))
          break;
        cycles(1);
        guard++;
      end
      if (guard == 20000) begin
        fail($sformatf("cam_reset: no place found for the reset of camera %0d", n));
        break;
      end
      note($sformatf("cam_reset: rst_cam%0d_n pulsed %s, %0d words into the block", n,
                     during_burst ? "during a read burst of its stream" : "with no burst of its stream",
                     camera_block_words(n)));
      expect_lost[n] = 1;
      camera_reset_pulse(n, 3);
      u_ahb.read(RegStream + 16'(16 * n), value);
      cycles(400);
    end

    // clearing CTRL.enable drops the frame in progress as a capture reset does
    while (!(camera_block_words(1) >= 600 && camera_block_words(1) <= 1500 && camera_to_eof(1) > 400))
      cycles(1);
    ctrl[1] = 1'b0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(1, 0);
    expect_lost[1]++;
    cycles(300);
    enable_streams(4'b0010);

    // cleared right after the eof is on the port: the frame is complete and its last words, still on their
    // way through the FIFO, must close its block
    while (!camera_idle(2))
      cycles(1);
    ctrl[2] = 1'b0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(2, 0);
    cycles(100);
    enable_streams(4'b0100);
    camera_frame(2, LeadIn, LeadIn, MinBlank);
    camera_frame(2, BlockWords, 256, 0);

    // capture ready again soon after a short reset, on every stream at its own camera phase
    fork
      reset_before_frame(0);
      reset_before_frame(1);
      reset_before_frame(2);
      reset_before_frame(3);
    join

    // one drop clears the end of one frame and the start of the next
    fork
      clear_two_frames(1, 1);
      clear_two_frames(2, 0);
    join

    // the frame counts although the reset comes soon after its first word is written
    u_ahb.read(RegStream, value);
    lost = int'(value[15:0]);
    records = u_ssd.records[0];
    frame = streams[0].frame + 1;
    reset_after_write(window_cycles, lag);
    expect_lost[0]++;

    drain(150);
    u_ahb.read(RegStream, value);
    lost = int'(value[15:0]) - lost;
    indexed = u_ssd.records[0] > records;
    passed = lost == 1 && indexed && u_ssd.record_frame[0] == 30'(frame);
    $display("window %-6s %6s %-6s %-6s %5s %5s %6s %6s  %s", "case", "lag_ns", "reset", "first", "lost", "seen",
             "frame", "seen", "result");
    $display("window %-6s %6.3f %-6s %-6s %s %s %s %s  %s", "start", lag, $sformatf("%0d", window_cycles), "-",
             right("1", 5), right($sformatf("%0d", lost), 5), right($sformatf("%0d", frame), 6),
             right(indexed ? $sformatf("%0d", u_ssd.record_frame[0]) : "none", 6), passed ? "pass" : "fail");
    check(passed, $sformatf("cam_reset: reset %0d core cycles after the write of a frame's first word on stream 0, lag %0.3f ns: LOST moved by %0d and the last index record of the stream is %s, expected 1 and frame %0d",
                            window_cycles, lag, lost,
                            indexed ? $sformatf("of frame %0d", u_ssd.record_frame[0]) : "not new", frame));

    held_reset_stop();
    final_checks(lines);
    for (int n = 0; n < 4; n++)
      check(streams[n].lost == expect_lost[n], $sformatf("cam_reset: model lost %0d frames on stream %0d, the run planned %0d",
                                                          streams[n].lost, n, expect_lost[n]));
  endtask

  // the core reset alone, in mid-traffic with the SSD's next CQ entry at StaleEntry, then queues created
  // again and the streams enabled in mid-frame
  task automatic test_core_reset();
    int lines[4] = '{4, 4, 4, 4};
    int guard = 0;
    logic [15:0] stale_cid;
    logic [31:0] value;
    int retired;
    int heads;
    string burst;

    watchdog_ns = 450_000;
    configure();
    u_ssd.mixed_reads = 1;
    u_ssd.hold_completions = 4;
    u_ssd.completion_wait = 300;
    enable_streams(4'hF);
    plan_frames(5, BlockWords, 512, 0, 29);
    while (guard < 30000 && !(u_ssd.completions_posted >= 6 && streams[0].blocks >= 3)) begin
      cycles(1);
      guard++;
    end

    // completions stop, and entries for no tag bring the SSD's CQ tail to StaleEntry in the first pass
    u_ssd.stall = 1;
    guard = 0;
    while (guard < 200 && u_ssd.posting != null) begin
      cycles(1);
      guard++;
    end
    if (u_ssd.cq_tail > StaleEntry) begin
      fail($sformatf("core_reset: the SSD posted %0d entries before the reset, more than %0d", u_ssd.cq_tail,
                     StaleEntry));
      return;
    end
    repeat (StaleEntry - u_ssd.cq_tail)
      u_ssd.post_unknown(16'hFFFF, 15'h0);
    guard = 0;
    while (guard < 6000 && !(u_ssd.raw.size() == 0 && u_ssd.posting_raw == null && u_ssd.live.size() >= 2)) begin
      cycles(1);
      guard++;
    end
    check(u_ssd.cq_tail == StaleEntry && u_ssd.cq_phase == 1 && u_ssd.live.size() > 0,
          $sformatf("core_reset: before the reset the SSD's CQ tail is %0d with phase %0d and %0d commands in flight, the run planned %0d, 1 and some",
                    u_ssd.cq_tail, u_ssd.cq_phase, u_ssd.live.size(), StaleEntry));

    // the reset lands with every camera mid-frame and, if one comes within a frame, during a data burst; the
    // fifth frame keeps the cameras running through both searches
    guard = 0;
    while (guard < SearchCycles && !(cameras_streaming() && burst_stream() >= 0)) begin
      cycles(1);
      guard++;
    end
    guard = 0;
    while (guard < SearchCycles && !cameras_streaming()) begin
      cycles(1);
      guard++;
    end
    if (!cameras_streaming()) begin
      fail("core_reset: no place for the reset with every camera mid-frame");
      return;
    end
    if (burst_stream() >= 0)
      burst = $sformatf("during a read burst of stream %0d", burst_stream());
    else
      burst = "with no data burst on the fetch port";
    note($sformatf("core_reset: rst_core_n asserted with %0d commands in flight and the CQ tail at %0d, %s, eofs %0d %0d %0d %0d words away",
                   u_ssd.live.size(), u_ssd.cq_tail, burst, camera_to_eof(0), camera_to_eof(1), camera_to_eof(2),
                   camera_to_eof(3)));

    // a command in flight, whose completion for CQ entry 0 with phase 1 stays on cpl_ through the reset
    stale_cid = u_ssd.live.size() > 0 ? u_ssd.live[0].cid : 16'h0;
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    u_ssd.abort();
    u_ssd.stall = 0;
    camera_core_reset();
    for (int n = 0; n < 4; n++)
      streams[n].core_reset();
    index.core_reset();
    u_ssd.post_dropped(14'(CqRegion >> 4), stale_cid, 1'b1);

    // held through the reset, and taken only once the logic behind it has left reset
    void'(u_ssd.probe(slot_address(0, 0), 8, ProbeZero));
    cycles(20);

    nsid_value = 32'h0000_0007;
    release_core(nsid_value, 1);
    wait_ready();

    // until CTRL.run every entry is taken and dropped: no CQ write, doorbell or count; the old queues'
    // completion for the entry after the last one posted comes late, after the clear
    u_ssd.post_dropped(14'((CqRegion >> 4) + StaleEntry), StaleCid, 1'b1);
    u_ssd.post_dropped(14'((CqRegion >> 4) + 1), 16'h0021, 1'b1);
    u_ssd.post_dropped(14'h1280, 16'hFFFF, 1'b1);
    u_ssd.post_dropped(14'((CqRegion >> 4) + 0), 16'(stale_cid ^ 16'h1), 1'b1);
    guard = 0;
    while (u_ssd.dropped_taken < 5 && guard < 400) begin
      cycles(1);
      guard++;
    end
    check(u_ssd.dropped_taken == 5, $sformatf("core_reset: %0d of 5 entries sent before CTRL.run were taken",
                                              u_ssd.dropped_taken));
    u_ahb.expect_read(RegCtrl, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegWindowLow, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegLbaBlocks, 32'h1, 32'h00FF_FFFF);
    u_ahb.expect_read(RegIndexBlocks, 32'h1, 32'h00FF_FFFF);
    u_ahb.expect_read(RegRetired, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegStream, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegErrors, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegStatus, 32'h1, 32'h001F_1001);

    // software creates the queues again, sets CTRL.run and enables the streams half way through a frame,
    // which is skipped, so the next one is stored from its first word as frame 0
    for (int n = 0; n < 4; n++)
      camera_frame(n, BlockWords, 512, 0);
    configure();
    u_ssd.stall = 1;
    guard = 0;
    while (guard < SearchCycles && !(camera_in_part(0, 35, 65) && camera_in_part(1, 35, 65) &&
                                     camera_in_part(2, 35, 65) && camera_in_part(3, 35, 65))) begin
      cycles(1);
      guard++;
    end
    check(guard < SearchCycles, "core_reset: no cycle with every camera half way through a frame");
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++)
      for (int f = 0; f < 3; f++)
        camera_frame(n, BlockWords, 512, n == 3 ? CoreResetBlank : 0);

    // a new command takes tag StaleCid, and entries for no tag bring u_cpl's head to StaleEntry, where the
    // old completion would have stood; nothing may be taken there until the SSD posts it
    guard = 0;
    while (guard < 20000 && !u_ssd.cid_live(StaleCid)) begin
      cycles(4);
      guard += 4;
    end
    check(u_ssd.cid_live(StaleCid), $sformatf("core_reset: no command took tag %0d after the reset", StaleCid));
    check(u_ssd.cq_tail == 0, $sformatf("core_reset: the SSD posted %0d entries before the hold", u_ssd.cq_tail));
    repeat (StaleEntry)
      u_ssd.post_unknown(16'hFFFF, 15'h0);
    guard = 0;
    while (guard < 2000 && !(u_ssd.raw.size() == 0 && u_ssd.posting_raw == null && u_ssd.cq_head == StaleEntry)) begin
      cycles(1);
      guard++;
    end
    heads = u_ssd.cq_doorbells;
    cycles(StaleHold);
    retired = 0;
    for (int n = 0; n < 4; n++) begin
      u_ahb.read(RegRetired + 16'(4 * n), value);
      retired += int'(value);
    end
    check(u_ssd.cq_tail == StaleEntry && u_ssd.cq_head == StaleEntry,
          $sformatf("core_reset: the SSD's CQ tail is %0d and head %0d before the hold, the run planned %0d", u_ssd.cq_tail,
                    u_ssd.cq_head, StaleEntry));
    check(u_ssd.cq_doorbells == heads, $sformatf("core_reset: u_cpl consumed CQ entry %0d, which the SSD has not posted since the queues were created (the old completion of tag %0d)",
                                                 StaleEntry, StaleCid));
    check(retired == 0, $sformatf("core_reset: %0d blocks retired while no completion of the new queues had been posted",
                                  retired));
    check(u_ssd.cid_live(StaleCid), $sformatf("core_reset: tag %0d no longer in flight after the hold", StaleCid));
    note($sformatf("core_reset: u_cpl held at CQ entry %0d for %0d cycles with tag %0d in flight", StaleEntry, StaleHold,
                   StaleCid));
    u_ssd.stall = 0;

    // camera 3 now leaves a blank after each frame; its stream, cleared and set again in one blank, stores
    // the next frame
    guard = 0;
    while (guard < 4 * SearchCycles && !(camera_between(3) && camera_to_start(3) > CoreResetBlank / 2)) begin
      cycles(1);
      guard++;
    end
    check(camera_between(3), "core_reset: camera 3 never in a blank after the reset");
    ctrl[3] = 1'b0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(3, 0);
    cycles(60);
    enable_streams(4'b1000);

    drain(150);
    final_checks(lines);
    check(u_ssd.cq_tail > StaleEntry, $sformatf("core_reset: the CQ tail reached only %0d after the reset", u_ssd.cq_tail));
    for (int n = 0; n < 4; n++) begin
      check(streams[n].blocks >= 3, $sformatf("core_reset: stream %0d closed only %0d blocks after the reset", n,
                                              streams[n].blocks));
      check(streams[n].lost == 0, $sformatf("core_reset: model lost %0d frames of stream %0d", streams[n].lost, n));
    end
  endtask

  // read bursts of two streams back to back while both capture at full rate, then frames whose last block
  // of four words closes just after a full one, completed youngest first, before the minimum blank
  task automatic test_contention();
    int lines[4] = '{4, 4, 4, 4};
    int first[4];

    watchdog_ns = 450_000;
    configure();
    enable_streams(4'hF);

    // the SQ entries of stream 0 and stream 1 arrive in one fetch, so the sixteen 512-byte reads of one
    // block follow those of the other without a gap in the request queue
    u_ssd.read_bytes = 512;
    u_ssd.entry_batch = 2;
    plan_frames(2, 2 * BlockWords, 1024, 0, 0);
    drain(150);
    final_checks(lines);
    check(u_ssd.stream_switches >= 4, $sformatf("contention: only %0d reads of stream 1 queued behind an unfinished read of stream 0",
                                                u_ssd.stream_switches));
    note($sformatf("contention: %0d reads of stream 1 queued behind an unfinished read of stream 0",
                   u_ssd.stream_switches));

    // a full block and, four words later, the frame's last block of four words, on every stream at once;
    // the SSD waits for all eight, then completes the short blocks first, one stream after another
    for (int n = 0; n < 4; n++)
      first[n] = streams[n].blocks;
    u_ssd.entry_batch = 1;
    u_ssd.younger_first = 1;
    u_ssd.younger_wait = 1_000_000;
    u_ssd.rotate_streams = 1;
    u_ssd.hold_completions = 8;
    u_ssd.completion_wait = 3000;
    for (int n = 0; n < 4; n++)
      for (int f = 0; f < 3; f++)
        camera_frame(n, BlockWords + 4, 513, MinBlank);
    drain(150);
    final_checks(lines);
    for (int n = 0; n < 4; n++)
      check(streams[n].blocks - first[n] == 6 && streams[n].lost == 0,
            $sformatf("contention: stream %0d closed %0d blocks and lost %0d frames in three short-ended frames, expected 6 and 0",
                      n, streams[n].blocks - first[n], streams[n].lost));
  endtask

  // the SSD holds its completions for OverflowHold while every stream captures a frame of several blocks:
  // two blocks of that frame fill the slots, the FIFO overflows and the frame is dropped whole
  task automatic test_overflow();
    int lines[4] = '{5, 5, 5, 5};
    int guard = 0;
    bit ready;

    watchdog_ns = 450_000;
    configure();
    u_ssd.read_bytes = 512;
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++) begin
      streams[n].watch_slots = 1;
      camera_frame(n, LeadIn + 37 * n, LeadIn, 0);
      camera_frame(n, 2 * BlockWords + 300, 1000, 2 * MinBlank);
      camera_frame(n, 4 * BlockWords + 700, 1000, MinBlank);
      camera_frame(n, 2 * BlockWords + 100, 1000, 0);
    end

    // the first frame's blocks have all completed when the second frame is 100 words in
    ready = 0;
    while (guard < 60000 && !ready) begin
      cycles(4);
      guard += 4;
      ready = 1;
      for (int n = 0; n < 4; n++)
        if (!(streams[n].blocks == 3 && camera_block_words(n) >= 100))
          ready = 0;
    end
    check(ready && u_ssd.data_in_flight() == 0,
          $sformatf("overflow: the second frame began with %0d data commands in flight", u_ssd.data_in_flight()));
    u_ssd.stall = 1;
    note("overflow: completions held");
    #(OverflowHold);
    u_ssd.stall = 0;
    note("overflow: completions released");

    drain(150);
    final_checks(lines);
    for (int n = 0; n < 4; n++) begin
      check(streams[n].lost == 1 && streams[n].overflowed,
            $sformatf("overflow: the model dropped %0d frames of stream %0d with overflow %0d, the run planned one",
                      streams[n].lost, n, streams[n].overflowed));
      check(streams[n].blocks == 8, $sformatf("overflow: stream %0d closed %0d blocks, the run planned 3, 2 of the dropped frame and 3",
                                              n, streams[n].blocks));
    end
  endtask

  // the k-th block and index half each take the SLBA of their ring position
  task automatic index_after_retire(int n, int k, int block_position, int half_position);
    logic [31:0] value;
    int halves = u_ssd.index_commands_seen;
    int guard = 0;
    do begin
      u_ahb.read(RegRetired + 16'(4 * n), value);
      guard++;
      if (int'(value) != k + 1)
        cycles(16);
    end while (int'(value) != k + 1 && guard < 400);
    check(int'(value) == k + 1, $sformatf("ring: RETIRED %0d reads %0d, expected %0d", n, value, k + 1));
    check(u_ssd.data_slba[n] == lba_base[n] + 48'(16 * block_position),
          $sformatf("ring: block %0d of stream %0d written at LBA_BASE + %0d, expected LBA_BASE + %0d", k, n,
                    u_ssd.data_slba[n] - lba_base[n], 16 * block_position));
    cycles(20);
    flush_index();
    guard = 0;
    while (!(u_ssd.index_commands_seen == halves + 1 && u_ssd.index_in_flight() == 0) && guard < 8000) begin
      cycles(8);
      guard += 8;
    end
    check(u_ssd.index_commands_seen == halves + 1 && u_ssd.index_in_flight() == 0,
          $sformatf("ring: index half %0d was not written and completed after its flush", k));
    check(u_ssd.index_slba == index_base + 48'(4 * half_position),
          $sformatf("ring: index half %0d written at IDX_BASE + %0d, expected IDX_BASE + %0d", k,
                    u_ssd.index_slba - index_base, 4 * half_position));
  endtask

  // stream 2's ring and the index ring shortened while the stream is disabled and CTRL.run is clear
  task automatic ring_shortened();
    logic [31:0] value;
    int guard = 0;

    // camera 3 ends a frame as well, so the stop sequences later find its position known
    camera_frame(2, LeadIn, LeadIn, 0);
    camera_frame(3, LeadIn, LeadIn, 0);
    enable_streams(4'b0100);
    camera_frame(2, RingBlocks * BlockWords, 1024, 0);
    for (int k = 0; k < RingBlocks; k++)
      index_after_retire(2, k, k, k);

    while (!camera_idle(2))
      cycles(16);
    ctrl = 0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(2, 0);
    do begin
      u_ahb.read(RegStatus, value);
      guard++;
    end while (value[20:16] != 0 && guard < 1000);
    check(value[20:16] == 0, "ring: tags still in flight after the stream and CTRL.run were cleared");
    lba_blocks[2] = RingSecond;
    index_blocks = RingSecond;
    u_ahb.write(RegLbaBlocks + 16'h20, 32'(RingSecond));
    u_ahb.write(RegIndexBlocks, 32'(RingSecond));
    u_ahb.expect_read(RegLbaBlocks + 16'h20, 32'(RingSecond), 32'h00FF_FFFF);
    u_ahb.expect_read(RegIndexBlocks, 32'(RingSecond), 32'h00FF_FFFF);
    streams[2].configure(lba_base[2], RingSecond);
    index.configure(index_base, RingSecond);

    // positions 4 are past the new rings and take position 0
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    enable_streams(4'b0100);
    camera_frame(2, 2 * BlockWords, 1024, 0);
    index_after_retire(2, RingBlocks, 0, 0);
    index_after_retire(2, RingBlocks + 1, 1, 1);
    while (!camera_idle(2))
      cycles(16);
    ctrl[2] = 1'b0;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(2, 0);
  endtask

  realtime ctrl_address_edge = 0;

  always @(posedge clk_core)
    if (ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == RegCtrl && ahb_hready)
      ctrl_address_edge = $realtime;

  task automatic wait_not_busy(output logic [31:0] value, output int polls, input int limit = StopPolls);
    polls = 0;
    do begin
      u_ahb.read(RegStatus, value);
      polls++;
    end while (value[12] && polls < limit);
  endtask

  // the end of the stop sequence: CTRL.flush, STATUS.busy 0 again with the half sent and completed, run cleared
  task automatic stop_flush(output bit sent, output string state, input int limit = StopPolls);
    logic [31:0] value;
    int polls;
    int halves = u_ssd.index_commands_seen;

    u_ahb.write(RegCtrl, ctrl | CtrlFlush);
    wait_not_busy(value, polls, limit);
    sent = !value[12] && u_ssd.index_commands_seen == halves + 1 && u_ssd.index_in_flight() == 0 && unindexed() == 0;
    state = $sformatf("STATUS.busy read %0d after the flush (%0d polls), with %0d index halves sent, %0d not completed and %0d records not read",
                      value[12], polls, u_ssd.index_commands_seen - halves, u_ssd.index_in_flight(), unindexed());
    ctrl = 0;
    u_ahb.write(RegCtrl, ctrl);
  endtask

  // one stop sequence on stream n, the disable's address phase delay core edges after the edge that follows
  // the camera edge sampling the frame's eof
  task automatic stop_trial(int n, int delay);
    logic [31:0] value;
    realtime sampled;
    realtime after_eof;
    realtime target;
    int placed;
    int polls;
    int doorbells;
    bit first_ok;
    bit second_ok;
    string state;

    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    enable_streams(4'(1 << n));
    u_ahb.read(RegStatus, value);
    check(value[12], $sformatf("stop: STATUS.busy clear with CTRL.enable[%0d] set", n));
    camera_frame(n, StopWords, StopLine, MinBlank);

    do begin
      camera_posedge(n);
      #0.1;
    end while (!camera_eof_driven(n));
    sampled = $realtime - 0.1 + CameraPeriod;
    after_eof = core_edge + core_period * $ceil((sampled - core_edge) / core_period);

    // the bench's master drives an address phase at the first clk_core edge after the call
    target = after_eof + (delay - 2) * core_period + 1.0;
    if (target > $realtime)
      #(target - $realtime);
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(n, 0);
    placed = int'($floor((ctrl_address_edge - after_eof) / core_period + 0.5));
    check(placed == delay, $sformatf("stop: bench placed the disable %0d cycles after the eof's core edge, planned %0d",
                                     placed, delay));

    // every closed block written and retired, its record in the open half
    wait_not_busy(value, polls);
    first_ok = !value[12] && all_commanded() && u_ssd.data_in_flight() == 0;
    check(!value[12], $sformatf("stop: STATUS.busy still set %0d polls after stream %0d was disabled", polls, n));
    check(all_commanded() && u_ssd.data_in_flight() == 0,
          $sformatf("stop: STATUS.busy read 0 after %0d polls, disable %0d cycles after the eof, with %0d blocks not commanded and %0d commands not completed",
                    polls, delay, streams[n].announced.size(), u_ssd.data_in_flight()));
    u_ahb.read(RegRetired + 16'(4 * n), value);
    check(int'(value) == streams[n].blocks, $sformatf("stop: RETIRED %0d reads %0d once STATUS.busy read 0, expected %0d",
                                                      n, value, streams[n].blocks));

    // the half with the record sent and its command completed
    stop_flush(second_ok, state);
    check(second_ok, $sformatf("stop: disable %0d cycles after the eof: %s", delay, state));
    doorbells = u_ssd.sq_doorbells;
    u_ahb.read(RegStatus, value);
    check(!value[12], "stop: STATUS.busy set after the stop sequence ended");
    cycles(StopSettle);
    check(u_ssd.sq_doorbells == doorbells && all_commanded(),
          $sformatf("stop: %0d SQ doorbells rung after the stop sequence ended", u_ssd.sq_doorbells - doorbells));
    $display("stop %6d %6d %6s %6s", n, delay, first_ok ? "pass" : "fail", second_ok ? "pass" : "fail");
  endtask

  // Camera 1 held in capture reset while stream 1 is enabled and cleared again: STATUS.busy falls after the
  // disable drop's wait and stays clear, the ring registers and the stop sequence go through with the reset
  // low, and after the release stream 1 stores a frame at its new ring
  task automatic held_reset_stop();
    logic [31:0] value;
    logic [31:0] base_low;
    logic [31:0] base_high;
    logic [31:0] blocks;
    logic [47:0] lba;
    realtime disabled;
    int polls;
    int waited;
    int reads = 0;
    int busy_reads = 0;
    int first_busy = -1;
    int records = u_ssd.records[1];
    int frame = int'(streams[1].frame);
    bit sent;
    string state;

    // every stream cleared and idle, then the reset
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    for (int n = 0; n < 4; n++)
      camera_enable(n, 0);
    wait_not_busy(value, polls);
    check(!value[12], $sformatf("cam_reset: STATUS.busy still set %0d polls after every stream was cleared", polls));
    u_cam1.hold_reset();
    @(negedge rst_cam1_n);
    cycles(HeldResetLead);

    // a frame from each camera but camera 1, retired with its record left in the open half
    enable_streams(4'hF);
    for (int n = 0; n < 4; n++)
      if (n != 1)
        camera_frame(n, HeldResetWords, HeldResetLine, 0);
    drain(50, 0);

    // disable
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    for (int n = 0; n < 4; n++)
      camera_enable(n, 0);
    disabled = ctrl_address_edge;
    wait_not_busy(value, polls, HeldResetPolls);
    waited = int'(($realtime - disabled) / core_period + 0.5);
    check(!value[12], $sformatf("cam_reset: STATUS.busy still 1 after %0d polls, %0d core cycles after CTRL = 0x%03h with rst_cam1_n held, expected 0 about 20 cycles after the disable",
                                polls, waited, ctrl));
    if (!value[12])
      note($sformatf("cam_reset: STATUS.busy read 0 %0d core cycles after CTRL = 0x%03h with rst_cam1_n held", waited,
                     ctrl));

    // ring registers of stream 1
    u_ahb.write(RegLbaBaseLow + 16'h10, HeldResetBase[31:0]);
    u_ahb.write(RegLbaBaseHigh + 16'h10, {16'h0, HeldResetBase[47:32]});
    u_ahb.write(RegLbaBlocks + 16'h10, 32'(HeldResetRing));
    u_ahb.read(RegLbaBaseLow + 16'h10, base_low);
    u_ahb.read(RegLbaBaseHigh + 16'h10, base_high);
    u_ahb.read(RegLbaBlocks + 16'h10, blocks);
    check({base_high[15:0], base_low} == HeldResetBase && blocks[23:0] == 24'(HeldResetRing),
          $sformatf("cam_reset: LBA_BASE 1 reads 0x%012h and LBA_BLOCKS 1 reads %0d after their writes with stream 1 cleared and rst_cam1_n held, expected 0x%012h and %0d",
                    {base_high[15:0], base_low}, blocks[23:0], HeldResetBase, HeldResetRing));
    lba_base[1] = {base_high[15:0], base_low};
    lba_blocks[1] = int'(blocks[23:0]);
    streams[1].configure(lba_base[1], lba_blocks[1]);

    // STATUS.busy stays clear with the reset held
    while ($realtime - disabled < HeldResetCycles * core_period) begin
      u_ahb.read(RegStatus, value);
      reads++;
      if (value[12] && first_busy < 0)
        first_busy = int'(($realtime - disabled) / core_period + 0.5);
      busy_reads += int'(value[12]);
    end
    check(busy_reads == 0, $sformatf("cam_reset: STATUS.busy read 1 in %0d of %0d reads over the %0d core cycles after the disable with rst_cam1_n held, first at cycle %0d, expected 0 in every read",
                                     busy_reads, reads, HeldResetCycles, first_busy));

    stop_flush(sent, state, HeldResetFlushPolls);
    check(sent, $sformatf("cam_reset: stop sequence with rst_cam1_n held: %s", state));
    if (sent && busy_reads == 0)
      note($sformatf("cam_reset: with rst_cam1_n held, STATUS.busy 0 in all %0d reads over %0d cycles, and %s", reads,
                     HeldResetCycles, state));

    // stream 1 after the release, its lead-in skipped
    u_cam1.release_reset();
    @(posedge rst_cam1_n);
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    enable_streams(4'b0010);
    lba = streams[1].next_lba();
    camera_frame(1, HeldResetWords, HeldResetWords, 0);
    camera_frame(1, HeldResetWords, HeldResetLine, 0);
    drain(50);
    check(u_ssd.records[1] == records + 1 && u_ssd.record_frame[1] == 30'(frame) && u_ssd.data_slba[1] == lba,
          $sformatf("cam_reset: after rst_cam1_n rose stream 1 indexed %0d blocks, the last of frame %0d, and wrote LBA 0x%012h, expected 1 of frame %0d at LBA 0x%012h",
                    u_ssd.records[1] - records, u_ssd.record_frame[1], u_ssd.data_slba[1], frame, lba));
  endtask

  // one frame on stream 0, its block retired and its record in the open index half
  task automatic index_record();
    logic [31:0] value;
    int polls;

    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    enable_streams(4'b0001);
    camera_frame(0, StopWords, StopLine, MinBlank);
    while (!camera_idle(0))
      cycles(16);
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    camera_enable(0, 0);
    wait_not_busy(value, polls);
    check(!value[12], $sformatf("index: STATUS.busy still set %0d polls after stream 0 was disabled", polls));
  endtask

  task automatic wait_index(int halves);
    int guard = 0;
    while (!(u_ssd.index_commands_seen == halves && u_ssd.index_in_flight() == 0) && guard < 8000) begin
      cycles(8);
      guard += 8;
    end
    check(u_ssd.index_commands_seen == halves && u_ssd.index_in_flight() == 0,
          $sformatf("index: %0d of %0d halves written and completed", u_ssd.index_commands_seen, halves));
  endtask

  // A half closed by CTRL.flush while CTRL.run is clear waits for run with the ring position it took at its
  // close, so IDX_BASE and IDX_BLOCKS must be refused until it retires. The ring is cut to the half's position
  // to place it outside the ring if the write were taken.
  task automatic index_ring_held();
    logic [31:0] value;
    int position;
    int halves;

    if (index.next_position() == 0) begin
      index_record();
      halves = u_ssd.index_commands_seen + 1;
      flush_index();
      wait_index(halves);
    end
    index_record();
    position = index.next_position();
    halves = u_ssd.index_commands_seen;

    ctrl = 0;
    u_ahb.write(RegCtrl, ctrl);
    u_ahb.write(RegCtrl, CtrlFlush);
    cycles(HeldCycles);
    check(u_ssd.index_commands_seen == halves, "index: a half was written with CTRL.run clear");
    u_ahb.read(RegStatus, value);
    check(value[12], "index: STATUS.busy clear while a closed half waits for CTRL.run");
    u_ahb.expect_error(1, RegIndexBlocks, 32'(position), 3'd2);
    u_ahb.expect_error(1, RegIndexBaseLow, index_base[31:0] + 32'h100, 3'd2);
    u_ahb.expect_read(RegIndexBlocks, 32'(index_blocks), 32'h00FF_FFFF);
    u_ahb.expect_read(RegIndexBaseLow, index_base[31:0], 32'hFFFF_FFFF);

    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    wait_index(halves + 1);
    check(u_ssd.index_slba == index_base + 48'(4 * position),
          $sformatf("index: half closed at position %0d of a ring of %0d written at IDX_BASE + %0d, expected IDX_BASE + %0d",
                    position, index_blocks, u_ssd.index_slba - index_base, 4 * position));
  endtask

  // CTRL.run cleared while two streams are enabled, so their blocks wait for commands with no tag in flight,
  // and set again
  task automatic test_pause();
    int lines[4] = '{3, 2, 4, 0};
    int stop_lines[4] = '{2, 2, 2, 2};
    int doorbells;
    int guard = 0;
    logic [31:0] value;

    watchdog_ns = 700_000;
    lba_blocks[2] = RingFirst;
    index_blocks = RingFirst;
    configure();
    ring_shortened();
    enable_streams(4'b0011);

    // run is cleared only after it has been set, because a run that waits for its first command keeps the
    // command branch awake by itself
    ctrl = ctrl & ~CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    u_ahb.expect_read(RegCtrl, 32'h0000_0003, 32'hFFFF_FFFF);
    doorbells = u_ssd.sq_doorbells;

    // a short block on stream 0, a full and a short one on stream 1
    camera_frame(0, LeadIn, LeadIn, 0);
    camera_frame(0, 300, 100, 0);
    camera_frame(1, LeadIn + 80, LeadIn, 0);
    camera_frame(1, BlockWords + 6, 1027, 0);
    while (!(camera_idle(0) && camera_idle(1)))
      cycles(16);

    // the three blocks wait in u_cmd alone, so only they keep the command branch clocked through the pause
    cycles(PauseCycles);
    check(u_ssd.sq_doorbells == doorbells, $sformatf("pause: %0d SQ doorbells rung with CTRL.run clear",
                                                     u_ssd.sq_doorbells - doorbells));
    u_ahb.read(RegStatus, value);
    check(value[20:16] == 0, $sformatf("pause: STATUS reports %0d tags in flight with CTRL.run clear", value[20:16]));
    check(streams[0].blocks == 1 && streams[1].blocks == 2,
          $sformatf("pause: the model closed %0d and %0d blocks on streams 0 and 1, the run planned 1 and 2",
                    streams[0].blocks, streams[1].blocks));

    // run again
    ctrl = ctrl | CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    while (u_ssd.sq_doorbells < doorbells + 3 && guard < ResumeCycles) begin
      cycles(1);
      guard++;
    end
    if (u_ssd.sq_doorbells == doorbells + 3)
      note($sformatf("pause: 3 commands written %0d cycles after CTRL.run was set again", guard));
    else
      fail($sformatf("pause: %0d of 3 commands written in the %0d cycles after CTRL.run was set again",
                     u_ssd.sq_doorbells - doorbells, ResumeCycles));

    drain(100);
    final_checks(lines);

    $display("stop %6s %6s %6s %6s", "stream", "delay", "busy", "flush");
    for (int delay = 0; delay <= StopLast; delay++)
      stop_trial(delay % 4, delay);
    index_ring_held();
    ctrl = CtrlRun;
    u_ahb.write(RegCtrl, ctrl);
    drain(50);
    final_checks(stop_lines);
  endtask

  // a slot release moved across the overflow of the frame that waits for it, until one overflows
  task automatic test_release();
    int lines[4] = '{3, 0, 0, 0};
    int guard = 0;
    int offset;
    int trials = 0;
    bit overflowed = 0;
    realtime first_edge;
    real phase;
    ssd_command command;
    logic [31:0] value;

    watchdog_ns = 400_000;
    configure();
    u_ssd.read_bytes = 512;
    u_ssd.stall = 1;
    enable_streams(4'b0001);
    streams[0].watch_slots = 1;
    camera_frame(0, LeadIn, LeadIn, 0);
    camera_frame(0, 2 * BlockWords, 1024, 0);

    for (offset = ReleaseFirst; offset <= ReleaseLast && !overflowed; offset++) begin
      guard = 0;
      command = u_ssd.finished_block(0);
      while (!(camera_idle(0) && command != null) && guard < 20000) begin
        cycles(4);
        guard += 4;
        command = u_ssd.finished_block(0);
      end
      if (command == null) begin
        fail("release: no block of stream 0 read by the SSD to release");
        return;
      end

      // the frame's first word leaves the camera on the next rising edge
      do begin
        camera_negedge(0);
        first_edge = $realtime + CameraPeriod / 2.0;
        phase = first_edge - core_period / 2.0 - core_period * $floor((first_edge - core_period / 2.0) / core_period);
      end while (phase >= PhaseWindow);
      camera_frame(0, ReleaseWords, 100, MinBlank);
      @(posedge clk_cam0);
      cycles(offset);
      #1.0;
      u_ssd.complete(command);

      // an overflow comes within DropWords words of the frame's start
      while (!camera_in_part(0, 50, 100))
        cycles(4);
      u_ahb.read(RegStatus, value);
      overflowed = value[4];
      streams[0].resolve_overflow(overflowed);
      note($sformatf("release: slot freed by a completion %0d core cycles into the frame, %s", offset,
                     overflowed ? "overflow" : "no overflow"));
      trials++;
    end
    check(overflowed && trials > 1, $sformatf("release: %0d trials from %0d to %0d core cycles, %s", trials,
                                              ReleaseFirst, ReleaseLast,
                                              overflowed ? "the first one already overflowed" : "none overflowed"));

    // the stream stores again after the drop
    while (!camera_idle(0))
      cycles(16);
    camera_frame(0, ReleaseWords, 100, MinBlank);
    u_ssd.stall = 0;
    drain(100);
    final_checks(lines);
    check(streams[0].lost == 1, $sformatf("release: model lost %0d frames of stream 0, the run planned one", streams[0].lost));
  endtask

  // blocks retired under control of the run, one at a time
  int retired_seen[4];
  int turn = 0;
  int flush_lag = 0;

  task automatic read_retired();
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      u_ahb.read(RegRetired + 16'(4 * n), value);
      retired_seen[n] = int'(value);
    end
  endtask

  // a stream whose oldest block that has not retired has been read by the SSD
  task automatic next_finished(output ssd_command command);
    int guard = 0;
    command = null;
    while (command == null && guard < 20000) begin
      for (int k = 0; k < 4 && command == null; k++) begin
        int n;
        ssd_command found;
        n = (turn + k) % 4;
        found = u_ssd.finished_block(n);
        if (found != null && found.block.order == retired_seen[n]) begin
          command = found;
          turn = n + 1;
        end
      end
      if (command == null) begin
        cycles(4);
        guard += 4;
      end
    end
    if (command == null)
      fail("wrap: no finished block to complete");
  endtask

  // completes the block and, when flush_after is not negative, writes CTRL.flush that many cycles after
  // cpl_ took the entry
  task automatic complete_one(input int flush_after, output swa_block block);
    ssd_command command;
    int guard = 0;
    next_finished(command);
    if (command == null) begin
      block = null;
      return;
    end
    block = command.block;
    u_ssd.complete(command);
    while (!command.posted && guard < 2000) begin
      cycles(1);
      guard++;
    end
    if (flush_after >= 0) begin
      int lag = int'(u_ssd.cycle - u_ssd.cpl_accept_cycle);
      if (flush_after > lag)
        cycles(flush_after - lag);
      flush_lag = int'(u_ssd.cycle - u_ssd.cpl_accept_cycle);
      u_ahb.write(RegCtrl, ctrl | CtrlFlush);
    end
  endtask

  task automatic wait_retired(swa_block block);
    logic [31:0] value;
    int guard = 0;
    int n;
    if (block == null)
      return;
    n = block.stream;
    do begin
      u_ahb.read(RegRetired + 16'(4 * n), value);
      guard++;
    end while (int'(value) == retired_seen[n] && guard < 400);
    check(int'(value) == retired_seen[n] + 1, $sformatf("wrap: RETIRED %0d reads %0d after the completion of %s", n,
                                                        value, block.describe()));
    retired_seen[n] = int'(value);
    u_ssd.record_order.push_back(block);
  endtask

  task automatic retire_one(output swa_block block);
    complete_one(-1, block);
    wait_retired(block);
  endtask

  // the SSD reads the older held index half and completes its command, which opens that half again
  task automatic finish_index_command();
    ssd_command command;
    int guard = 0;
    while (u_ssd.held.size() == 0 && guard < 2000) begin
      cycles(2);
      guard += 2;
    end
    u_ssd.release_index_reads();
    guard = 0;
    command = u_ssd.finished_index();
    while (command == null && guard < 3000) begin
      cycles(2);
      guard += 2;
      command = u_ssd.finished_index();
    end
    if (command == null) begin
      fail("wrap: the index command in flight was never read");
      return;
    end
    u_ssd.complete(command);
    guard = 0;
    while (!command.posted && guard < 2000) begin
      cycles(1);
      guard++;
    end
    cycles(16);
  endtask

  // whether the first record of a half is this block's
  task automatic first_record(input int half, input swa_block block, output bit found);
    ssd_read probe;
    int guard = 0;
    found = 0;
    if (block == null)
      return;
    probe = u_ssd.probe_next(half_address(half), 1);
    while (probe.received == 0 && guard < 2000) begin
      cycles(2);
      guard += 2;
    end
    check(probe.received == 1, "wrap: a read of the first index record never returned");
    found = probe.received == 1 && probe.data[0] == block.record();
  endtask

  // index halves closed around held commands and retirements, then CQ phase, SQ tail, LBA rings and the
  // index ring all wrap
  task automatic test_wrap();
    int lines[4] = '{2, 2, 2, 2};
    logic [31:0] value;
    int retired = 0;
    int seen = 0;
    int frames;
    int waiting;
    swa_block block;
    bit found;
    int open_half;
    int trials;
    string outcome;

    watchdog_ns = 500_000;
    lba_base = '{48'h0000_0000_1000, 48'h0012_0000_0000, 48'h0001_FFFF_FFE0, 48'hFFFF_FFFF_FF00};
    lba_blocks = '{2, 3, 4, 5};
    index_base = 48'h0000_FFFF_FFF8;
    index_blocks = 3;
    configure();
    u_ssd.mixed_reads = 1;
    u_ssd.entry_batch = 2;
    enable_streams(4'hF);

    // every retirement up to the wrap traffic is made by the run, one at a time, so the index ring must
    // hold the records in that order
    u_ssd.stall = 1;
    u_ssd.hold_index_reads = 1;
    u_ssd.strict_order = 1;
    read_retired();
    camera_frame(0, LeadIn, LeadIn, 0);
    for (int f = 0; f < 3; f++)
      camera_frame(0, BlockWords, 1024, 0);
    for (int n = 1; n < 4; n++) begin
      camera_frame(n, LeadIn + BlockWords + 600 + 97 * n, LeadIn, 0);
      camera_frame(n, BlockWords, 1024, 0);
      camera_frame(n, BlockWords, 1024, 0);
    end

    // both halves close while SQ reads hold u_cmd mid-command, with blocks of three streams waiting; each
    // half must be the next command, and half 0 must go first
    while (u_ssd.finished_blocks() < 1 && $realtime < 100_000)
      cycles(16);
    retire_one(block);
    while (!(streams[0].blocks >= 2 && streams[0].announced.size() == 0) && $realtime < 100_000)
      cycles(4);
    u_ssd.sq_flood = 1;
    while (!(streams[1].blocks >= 1 && streams[2].blocks >= 1 && streams[3].blocks >= 1) && $realtime < 120_000)
      cycles(4);
    cycles(60);
    waiting = streams[1].announced.size() + streams[2].announced.size() + streams[3].announced.size();
    u_ahb.write(RegCtrl, ctrl | CtrlFlush);
    u_ssd.expect_closure();
    retire_one(block);
    cycles(20);
    u_ahb.write(RegCtrl, ctrl | CtrlFlush);
    u_ssd.expect_closure();
    cycles(40);
    u_ssd.sq_flood = 0;
    note($sformatf("wrap: both index halves closed with %0d blocks waiting for the SQ", waiting));

    // CTRL.flush at later and later cycles after a completion, with the other half in its command, until
    // the flush comes after the retirement, so the cycle of the retirement itself is among them
    finish_index_command();
    retire_one(block);
    cycles(20);
    found = 1;
    trials = 0;
    for (int offset = FlushFirst; offset <= FlushLast && found; offset++) begin
      open_half = u_ssd.held.size() > 0 ? u_ssd.held[0].command.half : index.next_half();
      complete_one(offset, block);
      cycles(30);
      finish_index_command();
      wait_retired(block);
      first_record(open_half, block, found);
      outcome = found ? "next" : "closing";
      note($sformatf("wrap: flush %0d cycles after cpl_ took the entry, the record went to the %s half", flush_lag,
                     outcome));
      trials++;
    end
    check(trials > 1, "wrap: the first flush already came after the retirement");
    check(!found, $sformatf("wrap: no flush up to %0d cycles after a completion came after its retirement", FlushLast));

    while (!(camera_idle(0) && camera_idle(1) && camera_idle(2) && camera_idle(3)) || !all_commanded() ||
           u_ssd.data_in_flight() > 0)
      if (u_ssd.finished_blocks() > 0)
        retire_one(block);
      else
        cycles(16);
    flush_index();
    u_ssd.hold_index_reads = 0;
    while (u_ssd.held.size() > 0)
      u_ssd.release_index_reads();
    u_ssd.stall = 0;
    drain(100);
    check(u_ssd.closures.size() == 0, $sformatf("wrap: %0d closed index halves never reached the SQ", u_ssd.closures.size()));
    check(u_ssd.record_order.size() == 0, $sformatf("wrap: %0d retired records never read", u_ssd.record_order.size()));
    u_ssd.strict_order = 0;

    // traffic until every ring has wrapped, an index command after every retirement
    u_ssd.junk_per_completion = 2;
    frames = (SqEntries + 4 - u_ssd.commands_seen + 7) / 8;
    for (int n = 0; n < 4; n++)
      if (frames <= lba_blocks[n] - streams[n].blocks)
        frames = lba_blocks[n] - streams[n].blocks + 1;
    for (int n = 0; n < 4; n++)
      for (int f = 0; f < frames; f++)
        camera_frame(n, BlockWords, 1024, WrapBlank + 31 * n);
    read_retired();
    seen = 0;
    for (int n = 0; n < 4; n++)
      seen += retired_seen[n];
    while (!(camera_idle(0) && camera_idle(1) && camera_idle(2) && camera_idle(3)) && $realtime < 450_000) begin
      cycles(16);
      retired = 0;
      for (int n = 0; n < 4; n++) begin
        u_ahb.read(RegRetired + 16'(4 * n), value);
        retired += int'(value);
      end
      if (retired > seen) begin
        seen = retired;
        flush_index();
      end
    end
    drain(150);
    final_checks(lines);
    check(u_ssd.cq_wraps >= 1, "wrap: the CQ never wrapped");
    check(u_ssd.sq_wraps >= 1, "wrap: the SQ tail never wrapped");
    check(index.commands > index_blocks, $sformatf("wrap: only %0d index commands", index.commands));
    for (int n = 0; n < 4; n++)
      check(streams[n].blocks > lba_blocks[n], $sformatf("wrap: stream %0d LBA ring never wrapped", n));
  endtask

  // error completions, unknown tags, completions outside the CQ and refused AHB transfers
  task automatic test_errors();
    int lines[4] = '{4, 4, 4, 4};
    logic [15:0] unmapped[8] = '{16'h00C, 16'h01C, 16'h06C, 16'h084, 16'h0FC, 16'h100, 16'h800, 16'hFFFC};
    logic [15:0] read_only[7] = '{RegId, RegStatus, RegStream, RegStream + 16'h30, RegRetired, RegRetired + 16'hC,
                                  RegErrors};
    logic [47:0] moved = 48'h0000_7777_0000;

    watchdog_ns = 500_000;

    // refused whatever the state
    foreach (unmapped[i]) begin
      u_ahb.expect_error(0, unmapped[i], 32'h0, 3'd2);
      u_ahb.expect_error(1, unmapped[i], 32'hFFFF_FFFF, 3'd2);
    end
    foreach (read_only[i])
      u_ahb.expect_error(1, read_only[i], 32'hFFFF_FFFF, 3'd2);
    u_ahb.expect_error(1, RegCtrl, 32'h0000_010F, 3'd0);
    u_ahb.expect_error(1, RegCtrl, 32'h0000_010F, 3'd1);
    u_ahb.expect_error(0, RegNsid, 32'h0, 3'd1);
    u_ahb.expect_error(1, RegNsid, 32'h5, 3'd3);
    u_ahb.expect_read(RegId, IdValue, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegCtrl, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegNsid, nsid, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegRetired, 32'h0, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegErrors, 32'h0, 32'hFFFF_FFFF);

    // refused while run is set
    configure();
    u_ahb.expect_error(1, RegWindowLow, 32'h0004_0000, 3'd2);
    u_ahb.expect_error(1, RegWindowHigh, 32'h0000_0001, 3'd2);
    u_ahb.expect_error(1, RegNsid, 32'h0000_0009, 3'd2);
    u_ahb.expect_error(1, RegIndexBaseLow, 32'h1, 3'd2);
    u_ahb.expect_error(1, RegIndexBaseHigh, 32'h1, 3'd2);
    u_ahb.expect_error(1, RegIndexBlocks, 32'h9, 3'd2);
    u_ahb.expect_read(RegWindowLow, window_value[31:0], 32'hFFFF_FFFF);
    u_ahb.expect_read(RegWindowHigh, window_value[63:32], 32'hFFFF_FFFF);
    u_ahb.expect_read(RegNsid, nsid_value, 32'hFFFF_FFFF);
    u_ahb.expect_read(RegIndexBaseLow, index_base[31:0], 32'hFFFF_FFFF);
    u_ahb.expect_read(RegIndexBlocks, 32'(index_blocks), 32'h00FF_FFFF);

    // refused while the stream is enabled; a stream that is off and empty takes a new ring
    enable_streams(4'b0101);
    u_ahb.expect_error(1, RegLbaBaseLow, 32'h1234_5678, 3'd2);
    u_ahb.expect_error(1, RegLbaBaseHigh, 32'h0000_0042, 3'd2);
    u_ahb.expect_error(1, RegLbaBlocks, 32'h3, 3'd2);
    u_ahb.expect_error(1, RegLbaBlocks + 16'h20, 32'h3, 3'd2);
    u_ahb.expect_read(RegLbaBaseLow, lba_base[0][31:0], 32'hFFFF_FFFF);
    u_ahb.expect_read(RegLbaBaseHigh, {16'h0, lba_base[0][47:32]}, 32'h0000_FFFF);
    u_ahb.expect_read(RegLbaBlocks, 32'(lba_blocks[0]), 32'h00FF_FFFF);
    u_ahb.write(RegLbaBaseLow + 16'h10, moved[31:0]);
    u_ahb.write(RegLbaBaseHigh + 16'h10, {16'h0, moved[47:32]});
    u_ahb.write(RegLbaBlocks + 16'h10, 32'h5);
    lba_base[1] = moved;
    lba_blocks[1] = 5;
    streams[1].configure(moved, 5);
    enable_streams(4'b1010);

    // a non-zero status on every third data command, and a second entry for a tag that cannot retire yet
    u_ssd.error_every = 3;
    u_ssd.duplicate_younger = 1;
    u_ssd.younger_first = 1;
    u_ssd.read_bytes = 128;
    for (int n = 0; n < 4; n++) begin
      camera_frame(n, LeadIn + 23 * n, LeadIn, 0);
      camera_frame(n, 2 * BlockWords, 1024, MinBlank);
      camera_frame(n, BlockWords + 500 + n, 700, 0);
    end

    // the SSD falls behind: every stream's slots stay full, so its next frame finds the FIFO full and is
    // dropped whole although a slot is released before its eof
    u_ssd.hold_streams = 4'hF;
    for (int n = 0; n < 4; n++) begin
      while (streams[n].blocks < 2 && $realtime < 200_000)
        cycles(16);
      streams[n].watch_slots = 1;
    end
    for (int n = 0; n < 4; n++)
      while (camera_to_eof(n) > BlockWords + 500 + n - OverflowWords && $realtime < 250_000)
        cycles(4);
    u_ssd.hold_streams = 0;
    drain(150);
    for (int n = 0; n < 4; n++)
      check(streams[n].lost == 1 && streams[n].overflowed,
            $sformatf("errors: the model dropped %0d frames of stream %0d, the run planned one overflow", streams[n].lost, n));
    final_checks(lines);
    check(u_ssd.expect_status > 0, "errors: no completion carried an error status");
    check(u_ssd.expect_unknown_tag > 0, "errors: no completion named a tag already completed");

    // every tag is free now
    for (int t = 0; t < Tags; t++)
      u_ssd.post_unknown(16'(t), t % 2 == 1 ? 15'h0004 : 15'h0);
    u_ssd.post_outside(14'h1280);
    u_ssd.post_outside(14'h0000);
    u_ssd.post_outside(14'h11FF);
    u_ssd.post_outside(14'h3FFF);
    while (!u_ssd.idle() && $realtime < 450_000)
      cycles(16);
    cycles(64);
    final_checks(lines);

    // each count saturates
    repeat (260) begin
      u_ssd.post_outside(14'($urandom_range(32'h1280, 32'h3FFF)));
      u_ssd.post_unknown(16'($urandom_range(16, 65535)), 15'h0001);
    end
    while (!u_ssd.idle() && $realtime < 490_000)
      cycles(16);
    cycles(64);
    final_checks(lines);
  endtask

  // one frame of camera 0 whose first word waits at the pins while CTRL.enable[0] is cleared; the word shows on
  // the core side shown edges after the write's address phase, and with reset set rst_cam0_n falls in the
  // cycle after that
  task automatic late_trial(int shown, bit reset, bit counted);
    logic [31:0] value;
    int lost;
    string place;

    u_ahb.read(RegStream, value);
    lost = int'(value[15:0]);
    camera_frame(0, LateLeadIn, LateLeadIn, LateBlank);
    camera_frame(0, LateWords, LateWords, 0);
    while (!(u_cam0.frame_words() == LateLeadIn && camera_to_eof(0) <= LateEnable))
      cycles(1);
    ctrl[0] = 1'b1;
    u_ahb.write(RegCtrl, ctrl);

    // stop after the edge that registers the frame's first word
    while (!(u_cam0.frame_words() == LateWords && u_cam0.frame_position() == 1))
      @(negedge clk_cam0);
    @(posedge clk_cam0);
    cam0_stop = 1;

    ctrl[0] = 1'b0;
    fork
      u_ahb.write(RegCtrl, ctrl);
    join_none
    @(posedge clk_core iff (ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == RegCtrl));

    // the camera edge that writes the word comes about 2 ns before a core edge, and the FIFO's pointer
    // synchronizer shows it one edge after that one
    cycles(shown - 2);
    #1.001;
    cam0_stop = 0;
    cycles(3);
    #1.0;
    if (reset)
      u_cam0.reset_now(2);

    while (!camera_idle(0))
      cycles(16);
    cycles(40);
    if (counted) begin
      streams[0].lost++;
      streams[0].frame++;
    end

    place = $sformatf("at edge %0d after the write (flush at edge %0d)", shown, FlushStart);
    if (reset)
      place = {place, ", cleared by a capture reset in the next cycle"};
    u_ahb.read(RegStream, value);
    check(int'(value[15:0]) == lost + int'(counted),
          $sformatf("late_word: LOST moved from %0d to %0d for a word shown %s, expected %0d", lost, value[15:0],
                    place, lost + int'(counted)));
    note($sformatf("late_word: word shown %s, LOST %0d", place, value[15:0]));
  endtask

  // words that reach the FIFO after a disable drop's wait, held back by a stopped camera clock
  task automatic test_late_word();
    int lines[4] = '{3, 0, 0, 0};

    watchdog_ns = 100_000;
    configure();

    // in the wait's last cycle and in the flush's first cycle the word counts, also when a capture reset
    // clears it in the next cycle
    late_trial(FlushStart - 1, 1, 1);
    late_trial(FlushStart, 1, 1);
    late_trial(FlushStart, 0, 1);

    // the next frame stored takes the number after those of the three counted words
    camera_frame(0, LeadIn, LeadIn, 0);
    camera_frame(0, 300, 100, 0);
    enable_streams(4'b0001);
    drain(50);
    final_checks(lines);
    check(streams[0].blocks == 1 && streams[0].lost == 3,
          $sformatf("late_word: model closed %0d blocks and lost %0d frames on stream 0, the run planned 1 and 3",
                    streams[0].blocks, streams[0].lost));
  endtask

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_ns / 1000));
        u_ssd.report_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    logic [31:0] seed;
    setup();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    seed = $urandom();
    camera_seed(seed);
    default_config();
    $display("run %s, camera seed 0x%08h", test_name, seed);

    power_on();
    case (test_name)
      "sustained": test_sustained();
      "fetch": test_fetch();
      "short_frames": test_short_frames();
      "cam_reset": test_cam_reset();
      "core_reset": test_core_reset();
      "wrap": test_wrap();
      "errors": test_errors();
      "contention": test_contention();
      "overflow": test_overflow();
      "pause": test_pause();
      "release": test_release();
      "late_word": test_late_word();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // every run holds its uncontended requests to the bound and gives the figure
    if (u_ssd.uncontended_requests > 0)
      $display("FIGURE fetch_latency_cycles %0d", u_ssd.max_latency);
    $display("run %s: %0d commands, %0d index commands, %0d completions, %0d reads, %0d CQ wraps, %0d SQ wraps",
             test_name, u_ssd.commands_seen, u_ssd.index_commands_seen, u_ssd.completions_posted, u_ssd.reads_done,
             u_ssd.cq_wraps, u_ssd.sq_wraps);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
