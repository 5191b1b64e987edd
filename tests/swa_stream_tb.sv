`timescale 1ns / 1ps

module swa_stream_tb;

  import swa_model::swa_block;
  import swa_model::camera_word;
  import swa_model::BlockWords;

  localparam real CameraPeriod = 13.468;
  localparam int LeadIn = 24;

  // camera words into a block before its first beats are surely in the macros
  localparam int FillingWords = 40;

  // camera cycles with valid low after a frame that ends mid-block: one block time and a margin
  localparam int MinBlank = 2050;

  // an eof or frame start this close to a reset or enable change could go either way
  localparam int Settle = 16;

  // a burst that has not started this long after its grant is taken as lost
  localparam int GrantTimeout = 400;

  // request and grant leave the bench's registers together: the partition's input registers, the macro's
  // address and read registers and rd_data, seen here at the edge after
  localparam int UncontendedCycles = 5;
  localparam int PromptCycles = 3;
  localparam int PromptBeats = 5;

  // release sweep of the release run, in core cycles after the first word of a frame that waits for a slot
  localparam int ReleaseFirst = 36;
  localparam int ReleaseLast = 56;
  localparam int ReleaseWords = 300;

  // Capture reset window run: the frame's first word is written on a camera edge that lags the last core edge
  // by one of WindowLags, and rst_cam_n falls WindowDelay plus 0 to WindowCycles core periods after that edge.
  // The lags stay WindowTolerance clear of the core edges, so the count of core edges between the write and
  // the reset is exact.
  localparam int WindowCycles = 8;
  localparam real WindowLags[4] = '{0.6, 3.0, 5.4, 7.8};
  localparam real WindowTolerance = 0.3;
  localparam real WindowDelay = 0.3;
  localparam int WindowWords = 40;
  localparam int WindowStored = 8;

  // flush cases of the same run: the stop and resume of late_word, with the reset after edge
  // disable + FlushReset + k, in the wait's last cycle for k = 0 and in flush cycle k after that
  localparam int FlushResume = 16;
  localparam int FlushReset = 17;
  localparam int FlushCycles = 5;
  localparam int FlushWords = 240;

  // Pair cases of the same run: a whole-block frame, then at once a frame of WindowWords, with rst_cam_n low
  // 0 to PairCycles core periods after the second frame's first word is written. The first frame counts as
  // lost unless its block is announced within PairDecide core cycles of the reset. The second frame's eof
  // comes at least 35 camera cycles after the reset, so the stored frame after it starts past that point.
  localparam int PairCycles = 3;
  localparam int PairDecide = 32;

  // core cycles for sts_busy to fall after a capture reset with the capture clock stopped, and to stay low
  localparam int StoppedBusy = 100;
  localparam int StoppedHold = 2000;

  // rst_cam_n held low while the idle stream is enabled for HeldEnable core cycles and cleared again. The
  // disable drop finds the FIFO empty and then waits only for the capture side, so sts_busy must fall within
  // HeldBusy cycles of the disable and stay low for StoppedHold cycles with the reset still held.
  localparam int HeldLead = 20;
  localparam int HeldEnable = 40;
  localparam int HeldBusy = 24;

  class read_request;
    bit slot;
    int first;
    int beats;
    bit as_zero;
    logic [127:0] expect_beats[$];
    swa_block block;
    bit granted;
    longint grant_cycle;
    longint send_cycle;
    longint last_cycle;
    int received;
    bit alone;

    function new(bit slot, int first, int beats, swa_block block);
      this.slot = slot;
      this.first = first;
      this.beats = beats;
      this.as_zero = 0;
      this.block = block;
      this.granted = 0;
      this.grant_cycle = 0;
      this.send_cycle = 0;
      this.alone = 0;
      this.last_cycle = 0;
      this.received = 0;
      for (int b = 0; b < beats; b++)
        if (block == null)
          expect_beats.push_back(128'h0);
        else
          expect_beats.push_back(block.beat(first + b));
    endfunction
  endclass

  // clocks
  real core_period = 9.7;
  logic clk_core = 0;
  logic clk_cam = 0;
  bit cam_hold = 0;
  bit stop_after_first = 0;
  int stop_position = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // camera edges sit an odd number of picoseconds off the core edges; a hold stops the clock low
  initial begin
    #1.001;
    forever begin
      #(CameraPeriod / 2.0);
      if (clk_cam || !cam_hold)
        clk_cam = ~clk_cam;
    end
  end

  // ports
  logic         rst_core_n = 1;
  logic         rst_cam_n = 1;
  logic         test_mode = 0;
  logic [31:0]  cam_data = 0;
  logic         cam_valid = 0;
  logic         cam_eol = 0;
  logic         cam_eof = 0;
  logic         cfg_enable = 0;
  logic [47:0]  cfg_lba_base = 0;
  logic [23:0]  cfg_lba_blocks = 24'd1;
  logic         sts_active;
  logic         sts_overflow;
  logic         sts_busy;
  logic [15:0]  sts_lost_frames;
  logic [15:0]  sts_lines;
  logic [9:0]   scan_out;
  logic         blk_valid;
  logic         blk_ready = 0;
  logic         blk_slot;
  logic [47:0]  blk_lba;
  logic [31:0]  blk_frame;
  logic         blk_last;
  logic [13:0]  blk_bytes;
  logic [31:0]  blk_crc;
  logic         rel_valid = 0;
  logic         rel_slot = 0;
  logic         rd_req_valid = 0;
  logic         rd_req_ready;
  logic         rd_req_slot = 0;
  logic [8:0]   rd_req_beat = 0;
  logic [5:0]   rd_req_beats = 0;
  logic         rd_ready = 0;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rd_last;

  swa_stream dut (
    .cam_data        (cam_data),
    .cam_valid       (cam_valid),
    .cam_eol         (cam_eol),
    .cam_eof         (cam_eof),
    .clk_cam         (clk_cam),
    .rst_cam_n       (rst_cam_n),
    .cfg_enable      (cfg_enable),
    .cfg_lba_base    (cfg_lba_base),
    .cfg_lba_blocks  (cfg_lba_blocks),
    .sts_active      (sts_active),
    .sts_overflow    (sts_overflow),
    .sts_busy        (sts_busy),
    .sts_lost_frames (sts_lost_frames),
    .sts_lines       (sts_lines),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (10'h0),
    .scan_out        (scan_out),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_slot        (blk_slot),
    .blk_lba         (blk_lba),
    .blk_frame       (blk_frame),
    .blk_last        (blk_last),
    .blk_bytes       (blk_bytes),
    .blk_crc         (blk_crc),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last)
  );

  // scoreboard
  swa_model::swa_stream model;
  int failures = 0;
  string test_name = "sustained";

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // camera: a frame plan, and the frame position as the capture side follows it
  typedef struct {
    int words;
    int line;
    int blank;
    int gap;
  } frame_t;

  frame_t plan[$];
  frame_t frame = '{0, 1, 0, 0};
  bit in_frame = 0;
  int position = 0;
  int blank_left = 0;
  int gap_left = 0;
  int gaps = 0;
  longint serial = 0;
  longint cam_cycle = 0;
  logic [31:0] seed = 0;

  bit cam_enabled = 0;
  bit armed = 0;
  bit known = 0;
  bit at_start = 0;
  bit cam_in_reset = 1;
  int settle = Settle;
  int cam_reset_hold = 0;
  int words_stored = 0;

  // gap > 0 gives line blanking: after each line but the last, valid stays low for 1, 2, ..., gap cycles in turn
  function automatic void add_frame(int words, int line, int blank, int gap = 0);
    frame_t entry;
    entry.words = words;
    entry.line = line;
    entry.blank = blank;
    entry.gap = gap;
    plan.push_back(entry);
  endfunction

  function automatic bit camera_idle();
    return !in_frame && blank_left == 0 && plan.size() == 0;
  endfunction

  function automatic bit streaming(int margin);
    return in_frame && position >= margin && frame.words - position >= margin;
  endfunction

  // the capture side drops a stored frame on a disable, and skips a frame in progress at enable
  function automatic void set_enable(bit on);
    if (!on && cam_enabled)
      void'(model.drop_frame());
    if (!on)
      armed = 0;
    cam_enabled = on;
    settle = Settle;
  endfunction

  always @(negedge rst_cam_n) begin
    cam_in_reset = 1;
    armed = 0;
    known = 0;
    at_start = 0;
    settle = Settle;
    if (model != null) begin
      model.capture_reset();
      if (cam_enabled)
        void'(model.drop_frame());
    end
  end

  // sts_active: high from 3 to 30 camera cycles after a word, low from 38 on
  int cam_idle = 1000;
  int cam_live_edges = 0;

  always @(posedge clk_cam) begin
    if (!rst_cam_n || !rst_core_n)
      cam_live_edges = 0;
    else if (cam_live_edges < 1000)
      cam_live_edges++;
    if (cam_valid)
      cam_idle = 0;
    else if (cam_idle < 1000)
      cam_idle++;
    if (cam_live_edges > 8 && cam_idle < cam_live_edges - 4) begin
      if (cam_idle >= 3 && cam_idle <= 30)
        check(sts_active, $sformatf("sts_active low %0d camera cycles after a word", cam_idle));
      if (cam_idle >= 38)
        check(!sts_active, $sformatf("sts_active high %0d camera cycles after the last word", cam_idle));
    end else if (cam_live_edges > 8 && cam_idle >= 38) begin
      check(!sts_active, $sformatf("sts_active high %0d camera cycles after the last word", cam_idle));
    end
  end

  always @(posedge clk_cam) begin
    cam_cycle++;
    if (stop_after_first && in_frame && position == 1) begin
      cam_hold = 1;
      stop_after_first = 0;
    end
    if (stop_position > 0 && in_frame && position == stop_position) begin
      cam_hold = 1;
      stop_position = 0;
    end

    // the word on the port in the cycle that ends here
    if (rst_cam_n)
      cam_in_reset = 0;
    if (cam_valid && !cam_in_reset) begin
      if (!armed && cam_enabled && at_start) begin
        check(settle == 0, $sformatf("scenario starts a frame %0d camera cycles after an enable change or reset",
                                     Settle - settle));
        armed = 1;
      end
      if (armed) begin
        model.push(cam_data, cam_eol, cam_eof, cam_cycle);
        words_stored++;
      end else if (cam_eof) begin
        check(settle == 0 || !known, "scenario puts an eof too close to a reset or enable change");
      end
      known = known || cam_eof;
      at_start = known && cam_eof;
    end
    if (!cam_in_reset && settle > 0)
      settle--;

    if (cam_reset_hold > 0) begin
      cam_reset_hold--;
      if (cam_reset_hold == 0)
        rst_cam_n <= 1'b1;
    end

    // next word
    if (!in_frame && blank_left == 0 && plan.size() > 0) begin
      frame = plan.pop_front();
      in_frame = 1;
      position = 0;
      gap_left = 0;
      gaps = 0;
    end
    if (in_frame && gap_left == 0) begin
      cam_data <= camera_word(seed, 0, serial);
      cam_valid <= 1'b1;
      cam_eol <= (position + 1) % frame.line == 0 || position + 1 == frame.words;
      cam_eof <= position + 1 == frame.words;
      serial++;
      position++;
      if (position == frame.words) begin
        in_frame = 0;
        blank_left = frame.blank;
      end else if (frame.gap > 0 && position % frame.line == 0) begin
        gap_left = 1 + gaps % frame.gap;
        gaps++;
      end
    end else begin
      // junk on the data lines while valid is low
      cam_data <= $urandom();
      cam_valid <= 1'b0;
      cam_eol <= 1'($urandom_range(0, 1));
      cam_eof <= 1'($urandom_range(0, 1));
      if (gap_left > 0)
        gap_left--;
      else if (blank_left > 0)
        blank_left--;
    end
  end

  // a capture reset asserted between camera edges and released after a number of edges
  task automatic capture_reset(int edges);
    #1.0;
    rst_cam_n = 1'b0;
    cam_reset_hold = edges;
    while (cam_reset_hold > 0)
      @(posedge clk_cam);
  endtask

  // core side state
  longint cycle = 0;
  bit reset_seen = 0;
  bit judged = 0;
  int since_release = 0;
  int epoch = 0;

  // block announcement: u_cmd's side of the handshake
  typedef enum int {
    BlockWait,
    BlockHeld,
    BlockPulse,
    BlockLow
  } block_state_t;

  block_state_t blk_state = BlockWait;
  int blk_delay = 0;
  longint pulse_cycle = 0;
  swa_block shown;
  swa_block last_taken;
  bit fields_set = 0;
  swa_block taken[$];
  int blocks_seen = 0;
  logic [31:0] frame_seen = 0;
  logic [47:0] lba_seen[$];

  // read port: the router's side, with two credits
  read_request to_send[$];
  read_request sent[$];
  bit hold_grants = 0;
  bit random_gaps = 1;
  int send_gap = 0;
  int arriving = 0;
  int queued = 0;
  int queued_history[3] = '{0, 0, 0};
  int bursts = 0;
  int ready_low_seen = 0;
  longint burst_start = -1;
  int burst_beats = 0;
  logic [127:0] last_beat = '0;

  // set by a run while the FIFO is surely empty, so that every lone request must take the uncontended latency
  bit quiet_fifo = 0;

  // set by a run whose stream always has a free slot, so that the FIFO stays below 12 words and every lone
  // request starts with five beats in hand, at most PromptCycles after the nominal latency
  bit prompt_bound = 0;

  // Set by a run while both slots are held and a frame waits in the FIFO. No capture write can take the
  // macros, so a lone request of PromptBeats or more must start exactly PromptCycles after the nominal latency.
  bit slots_full = 0;
  int full_prompts = 0;

  // releases: u_cpl's pulses, one at a time
  bit release_slots[$];

  function automatic int ungranted();
    foreach (sent[i])
      if (!sent[i].granted)
        return i;
    return -1;
  endfunction

  // beats received of the oldest request, or -1 with none held
  function automatic int head_received();
    if (sent.size() == 0)
      return -1;
    return sent[0].received;
  endfunction

  function automatic bit grant_allowed();
    int next = ungranted();
    if (hold_grants || next < 0)
      return 0;
    if (next == 0)
      return 1;
    if (sent[next - 1].received == 0)
      return 0;

    // the next grant may come once the current burst can no longer overlap it
    return burst_beats <= 3 || cycle >= burst_start + longint'(burst_beats) - 3;
  endfunction

  task automatic check_block_fields(swa_block block, string when);
    check(blk_slot == block.slot && blk_lba == block.lba && blk_frame == block.frame && blk_last == block.last &&
          blk_bytes == 14'(block.bytes()) && blk_crc == block.final_crc(),
          $sformatf("block %s: slot %0d lba 0x%0h frame %0d last %0d bytes %0d crc 0x%08h, expected %s", when,
                    blk_slot, blk_lba, blk_frame, blk_last, blk_bytes, blk_crc, block.describe()));
  endtask

  always @(posedge clk_core) begin
    cycle++;

    // outputs are judged only from the edge after one that found the reset low
    judged = reset_seen;
    if (!rst_core_n)
      reset_seen = 1;
    if (!rst_core_n)
      since_release = 0;
    else if (since_release < 1000)
      since_release++;

    if (!rst_core_n) begin
      last_taken = null;
      fields_set = 0;
      last_beat = '0;
    end

    // in reset
    if (judged && !rst_core_n) begin
      check(!rd_req_ready, "rd_req_ready high while rst_core_n is low");
      check(!rd_valid && !blk_valid, $sformatf("rd_valid %0d blk_valid %0d while rst_core_n is low", rd_valid,
                                               blk_valid));
    end

    // In test mode the netlist's clock gates drop the load enables of the registers behind them, so the
    // ports follow no functional rule there.
    if (judged && rst_core_n && !test_mode) begin
      // block announcement
      case (blk_state)
        BlockWait: if (blk_valid) begin
          frame_seen = blk_frame;
          lba_seen.push_back(blk_lba);
          if (model.announced.size() == 0) begin
            fail($sformatf("block announced (slot %0d lba 0x%0h bytes %0d) that the model has not closed", blk_slot,
                           blk_lba, blk_bytes));
            shown = null;
          end else begin
            shown = model.announced.pop_front();
            check_block_fields(shown, "announced");
          end
          blocks_seen++;
          blk_delay = $urandom_range(0, 12);
          blk_state = BlockHeld;
        end
        BlockHeld: begin
          if (!blk_valid)
            fail("blk_valid fell before blk_ready");
          else if (shown != null)
            check_block_fields(shown, "held");
          if (blk_delay > 0) begin
            blk_delay--;
          end else begin
            blk_ready <= 1'b1;
            pulse_cycle = cycle;
            blk_state = BlockPulse;
          end
        end
        BlockPulse: begin
          blk_ready <= 1'b0;
          if (cycle == pulse_cycle + 1) begin
            check(blk_valid, "blk_valid low in the cycle in which blk_ready is registered");
          end else begin
            check(blk_valid, "blk_valid low in the cycle after blk_ready is registered");
            if (blk_valid && shown != null)
              check_block_fields(shown, "after blk_ready");
            blk_state = BlockLow;
          end
        end
        default: begin
          check(!blk_valid, "blk_valid still high two cycles after blk_ready is registered");
          if (shown != null)
            taken.push_back(shown);
          last_taken = shown;
          fields_set = 1;
          blk_state = BlockWait;
        end
      endcase

      // a taken block's fields stay on the pins until the next announcement, and a core reset clears them
      if (!blk_valid && last_taken != null)
        check_block_fields(last_taken, "after blk_valid fell");
      if (!blk_valid && !fields_set && blk_state == BlockWait)
        check(blk_slot == 0 && blk_lba == 0 && blk_frame == 0 && !blk_last && blk_bytes == 0 && blk_crc == 0,
              $sformatf("block fields not clear before the first announcement: lba 0x%0h frame %0d bytes %0d crc 0x%08h",
                        blk_lba, blk_frame, blk_bytes, blk_crc));

      // read beats
      if (rd_valid) begin
        if (sent.size() == 0) begin
          fail("rd_valid with no request held");
        end else if (!sent[0].granted) begin
          fail("rd_valid with no granted request");
        end else begin
          read_request request;
          request = sent[0];
          if (request.received == 0) begin
            check(cycle >= request.grant_cycle + 3,
                  $sformatf("first beat %0d cycles after its grant left the register, two at the least",
                            cycle - request.grant_cycle - 1));
            if (request.alone && prompt_bound)
              check(cycle <= request.send_cycle + UncontendedCycles + PromptCycles,
                    $sformatf("request granted on arrival at an empty queue: first beat %0d cycles after the request, expected %0d at most",
                              cycle - request.send_cycle, UncontendedCycles + PromptCycles));
            if (request.alone && slots_full && request.beats >= PromptBeats) begin
              check(cycle == request.send_cycle + UncontendedCycles + PromptCycles,
                    $sformatf("request of %0d beats granted on arrival with both slots held: first beat at cycle %0d, %0d cycles after the request, expected %0d",
                              request.beats, cycle, cycle - request.send_cycle, UncontendedCycles + PromptCycles));
              full_prompts++;
            end
            if (request.alone && quiet_fifo)
              check(cycle == request.send_cycle + UncontendedCycles,
                    $sformatf("uncontended request of %0d beats: first beat %0d cycles after the request, expected %0d",
                              request.beats, cycle - request.send_cycle, UncontendedCycles));
            burst_start = cycle;
            burst_beats = request.beats;
          end else begin
            check(cycle == request.last_cycle + 1,
                  $sformatf("beat %0d of slot %0d beat %0d came %0d cycles after the previous one", request.received,
                            request.slot, request.first, cycle - request.last_cycle));
          end
          check(rd_data == request.expect_beats[request.received],
                $sformatf("beat %0d of slot %0d reads 0x%032h, expected 0x%032h", request.first + request.received,
                          request.slot, rd_data, request.expect_beats[request.received]));
          check(rd_last == (request.received == request.beats - 1),
                $sformatf("rd_last %0d on beat %0d of %0d", rd_last, request.received, request.beats));
          last_beat = rd_data;
          request.last_cycle = cycle;
          request.received++;
          if (request.received == request.beats) begin
            void'(sent.pop_front());
            queued--;
            bursts++;
          end
        end
      end else begin
        // between bursts the last beat stays on rd_data
        check(!rd_last && rd_data == last_beat, $sformatf("between bursts rd_last %0d and rd_data 0x%032h, expected 0x%032h",
                                                          rd_last, rd_data, last_beat));
        // sent[0] is read only under its own size test, because verilator has read it through a && chain
        if (sent.size() > 0) begin
          read_request head;
          head = sent[0];
          if (head.received > 0) begin
            fail($sformatf("gap in the burst of slot %0d beat %0d after %0d beats", head.slot, head.first,
                           head.received));
          end else if (head.granted && cycle > head.grant_cycle + GrantTimeout) begin
            fail($sformatf("no beat %0d cycles after the grant of slot %0d beat %0d", GrantTimeout, head.slot,
                           head.first));
            head.grant_cycle = cycle;
          end
        end
      end

      // rd_req_ready against the requests held, with a cycle of slack on either side for its register
      queued += arriving;
      arriving = 0;
      queued_history = '{queued_history[1], queued_history[2], queued};
      if (since_release >= 3) begin
        if (queued_history[0] >= 2 && queued_history[1] >= 2 && queued_history[2] >= 2) begin
          check(!rd_req_ready, "rd_req_ready high with two requests held");
          if (!rd_req_ready)
            ready_low_seen++;
        end
        if (queued_history[0] <= 1 && queued_history[1] <= 1 && queued_history[2] <= 1)
          check(rd_req_ready, $sformatf("rd_req_ready low with %0d requests held", queued));
      end
    end

    // drive the next request, grant and release
    rd_req_valid <= 1'b0;
    rd_ready <= 1'b0;
    rel_valid <= 1'b0;
    if (rst_core_n && judged) begin
      if (send_gap > 0) begin
        send_gap--;
      end else if (to_send.size() > 0 && sent.size() < 2) begin
        read_request request;
        request = to_send.pop_front();
        rd_req_valid <= 1'b1;
        rd_req_slot <= request.slot;
        rd_req_beat <= 9'(request.first);
        rd_req_beats <= request.as_zero ? 6'd0 : 6'(request.beats);
        request.send_cycle = cycle;
        request.alone = sent.size() == 0 && !hold_grants;
        sent.push_back(request);
        arriving = 1;
        if (random_gaps)
          send_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
      end
      if (grant_allowed()) begin
        read_request request;
        request = sent[ungranted()];
        rd_ready <= 1'b1;
        request.granted = 1;
        request.grant_cycle = cycle;
      end
      if (release_slots.size() > 0) begin
        rel_valid <= 1'b1;
        rel_slot <= release_slots.pop_front();
      end
    end else begin
      rd_req_slot <= 1'($urandom());
      rd_req_beat <= 9'($urandom());
      rd_req_beats <= 6'($urandom());
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_reads(int limit);
    int guard = 0;
    while ((to_send.size() > 0 || sent.size() > 0) && guard < limit) begin
      cycles(1);
      guard++;
    end
    check(to_send.size() == 0 && sent.size() == 0, $sformatf("%0d requests still open after %0d cycles",
                                                            to_send.size() + sent.size(), limit));
  endtask

  // a request of one to 32 beats, read from a block or expected as zero
  function automatic read_request queue_read(bit slot, int first, int beats, swa_block block);
    read_request request = new(slot, first, beats, block);
    to_send.push_back(request);
    return request;
  endfunction

  // the SSD's reads of a block inside each 256-beat half: requests of size beats, or of random length for 0
  task automatic read_block(swa_block block, int beats, int size = 0);
    int next = 0;
    while (next < beats) begin
      int half_end = (next / 256 + 1) * 256;
      int count = size > 0 ? size : $urandom_range(1, 32);
      if (next + count > half_end)
        count = half_end - next;
      if (next + count > beats)
        count = beats - next;
      void'(queue_read(block.slot, next, count, block));
      next += count;
    end
    wait_reads(20000);
  endtask

  // the SSD reads a block as whole LBAs
  function automatic int block_beats(swa_block block);
    return block.lbas() * 32;
  endfunction

  function automatic void release_block(swa_block block);
    release_slots.push_back(block.slot);
    if (model.watch_slots)
      model.completed(block);
  endfunction

  // u_cmd, the SSD and u_cpl: every block taken is read back and released in order, unless held
  bit drain_on = 0;
  bit hold_releases = 0;
  int read_size = 0;
  swa_block read_done[$];
  int blocks_read = 0;

  task automatic drain_loop();
    forever begin
      if (drain_on && taken.size() > 0) begin
        swa_block block;
        int start_epoch;
        block = taken.pop_front();
        start_epoch = epoch;
        read_block(block, block_beats(block), read_size);
        if (epoch == start_epoch) begin
          blocks_read++;
          if (hold_releases)
            read_done.push_back(block);
          else
            release_block(block);
        end
      end else begin
        cycles(1);
      end
    end
  endtask

  task automatic wait_blocks(int count, int limit = 400000);
    int guard = 0;
    while (blocks_read < count && guard < limit) begin
      cycles(16);
      guard += 16;
    end
    check(blocks_read >= count, $sformatf("%0d of %0d blocks read back", blocks_read, count));
  endtask

  task automatic wait_camera();
    while (!camera_idle())
      cycles(16);
  endtask

  // the camera's last frame stored, read and released, and nothing left in the partition
  task automatic drain_all(int limit = 100000);
    int guard = 0;
    wait_camera();
    while ((sts_busy || taken.size() > 0 || blk_state != BlockWait || to_send.size() > 0 || sent.size() > 0 ||
            release_slots.size() > 0) && guard < limit) begin
      cycles(16);
      guard += 16;
    end
    check(guard < limit, $sformatf("partition still busy %0d cycles after the last frame", limit));
  endtask

  task automatic final_checks(bit overflow_expected = 0);
    cycles(40);
    check(model.announced.size() == 0 && blocks_seen == model.blocks,
          $sformatf("%0d blocks announced, the model closed %0d", blocks_seen, model.blocks));
    check(!sts_busy, "sts_busy high with no words, block, request or beat held");
    check(sts_overflow == overflow_expected, $sformatf("sts_overflow reads %0d, expected %0d", sts_overflow,
                                                       overflow_expected));
    check(int'(sts_lost_frames) == model.lost, $sformatf("sts_lost_frames reads %0d, expected %0d", sts_lost_frames,
                                                         model.lost));
    check(int'(sts_lines) == model.lines, $sformatf("sts_lines reads %0d, expected %0d", sts_lines, model.lines));
  endtask

  // inputs change just after an edge, since verilator runs an initial block's nonblocking assignments as
  // blocking ones
  task automatic release_core();
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
  endtask

  task automatic power_on();
    #0.5;
    rst_core_n = 0;
    rst_cam_n = 0;
    cycles(8);
    @(posedge clk_cam);
    #1.0;
    rst_cam_n = 1'b1;
    cycles(6);
    release_core();
    cycles(4);
  endtask

  task automatic configure(logic [47:0] base, int ring);
    #1.0;
    cfg_lba_base = base;
    cfg_lba_blocks = 24'(ring);
    model.configure(base, ring);
    cycles(4);
  endtask

  task automatic enable(bit on);
    @(posedge clk_core);
    #1.0;
    cfg_enable = on;
    set_enable(on);
  endtask

  // enabled with the camera's lead-in frame on the port, so capture arms on its eof
  task automatic start_stream(logic [47:0] base, int ring);
    configure(base, ring);
    enable(1'b1);
    cycles(40);
    add_frame(LeadIn, LeadIn, 0);
  endtask

  // the core reset in the middle of traffic: the core side forgets every block, request and count
  task automatic core_reset();
    #1.0;
    rst_core_n = 1'b0;
    cfg_enable = 1'b0;
    epoch++;
    to_send.delete();
    sent.delete();
    taken.delete();
    read_done.delete();
    release_slots.delete();
    queued = 0;
    arriving = 0;
    hold_grants = 0;
    blk_state = BlockWait;
    blk_ready <= 1'b0;
    shown = null;
    armed = 0;
    cam_enabled = 0;
    settle = Settle;
    model.core_reset();
    cycles(10);
    release_core();
  endtask

  // runs

  // whole-block frames at the camera's full rate, read back with 512-byte requests and released in order;
  // the ring of five wraps, and its LBAs carry into bit 28
  task automatic test_sustained();
    drain_on = 1;
    read_size = 32;
    random_gaps = 0;
    prompt_bound = 1;
    start_stream(48'h1234_5FFF_FFD0, 5);
    add_frame(BlockWords, 512, 0);
    add_frame(BlockWords, 512, 0);
    add_frame(3 * BlockWords, 512, 0);
    add_frame(BlockWords, 512, 0);
    wait_blocks(6);
    drain_all();
    final_checks();
  endtask

  // two requests held with no grant, then granted one at a time
  task automatic test_queue();
    read_request first;
    read_request second;
    int guard = 0;

    quiet_fifo = 1;
    hold_grants = 1;
    first = queue_read(1'b0, 0, 8, null);
    second = queue_read(1'b1, 456, 32, null);
    second.as_zero = 1;
    while (sent.size() < 2 && guard < 100) begin
      cycles(1);
      guard++;
    end
    cycles(12);
    check(ready_low_seen >= 8, $sformatf("rd_req_ready judged low in only %0d cycles with two requests held",
                                         ready_low_seen));
    check(rd_req_ready == 1'b0, "rd_req_ready high while the queue holds two ungranted requests");
    hold_grants = 0;
    wait_reads(400);
    check(first.received == 8 && second.received == 32, "free slots: requests not answered in full");

    // a request granted with its arrival, then one beat at a time
    void'(queue_read(1'b1, 511, 1, null));
    void'(queue_read(1'b0, 255, 1, null));
    void'(queue_read(1'b0, 256, 3, null));
    wait_reads(400);
    quiet_fifo = 0;
  endtask

  // blocks read back while the next one is captured: a whole-block frame, then a full and a short block
  task automatic test_read_port();
    test_queue();
    drain_on = 1;
    start_stream(48'h0123_4FFF_FFF0, 2);
    add_frame(BlockWords, 512, 0);
    add_frame(BlockWords + 700, 100, MinBlank);
    wait_blocks(3);
    drain_all();
    cycles(40);

    // both slots released: every beat reads as zero again
    void'(queue_read(1'b0, 0, 32, null));
    void'(queue_read(1'b1, 480, 32, null));
    wait_reads(400);
    final_checks();

    // the core reset holds every port that takes a transfer
    void'(queue_read(1'b0, 64, 16, null));
    void'(queue_read(1'b1, 64, 16, null));
    hold_grants = 1;
    cycles(10);
    core_reset();
    cycles(10);
    check(rd_req_ready, "rd_req_ready still low 10 cycles after the core reset");
    check(rd_data == '0, "rd_data not cleared by the core reset");
    void'(queue_read(1'b1, 0, 4, null));
    wait_reads(200);
  endtask

  // Frames that end mid-block, each followed by the minimum blank, so that the FIFO's write pointer pauses at
  // 2 modulo 4 after the frames of 2, 300 and 10 words. The last frame has line gaps of 1 to 8 cycles, which
  // pause at every pointer value, and stops the pointer at 3 modulo 4.
  task automatic test_short_frames();
    drain_on = 1;
    start_stream(48'h0000_0000_0100, 3);
    add_frame(2, 2, MinBlank);
    add_frame(300, 64, MinBlank);
    add_frame(7, 3, MinBlank);
    add_frame(66, 13, MinBlank);
    add_frame(BlockWords + 1, 512, MinBlank);
    add_frame(10, 10, MinBlank);
    add_frame(325, 5, MinBlank, 8);
    wait_blocks(8);
    drain_all();
    final_checks();
    check(words_stored == 2759, $sformatf("%0d words stored, the run plans 2759", words_stored));
    check(sts_lines == 16'd65, $sformatf("sts_lines reads %0d after a frame of 65 lines", sts_lines));
  endtask

  // capture resets in a frame and between frames, and one of a single camera cycle that the next frames
  // must survive
  task automatic test_cam_reset();
    int lost;

    drain_on = 1;
    start_stream(48'h0000_3000_0000, 4);
    add_frame(400, 40, MinBlank);
    add_frame(1500, 50, MinBlank);
    while (!(in_frame && frame.words == 1500 && position >= 600))
      @(posedge clk_cam);
    capture_reset(3);
    wait_camera();
    check(sts_lost_frames == 16'd1, $sformatf("sts_lost_frames reads %0d after a reset in a frame", sts_lost_frames));

    // the frame after the reset's discard is stored
    add_frame(300, 30, MinBlank);
    wait_blocks(2);
    drain_all();
    lost = model.lost;

    // between frames: nothing to drop, and the first frame after it is lost because its start was not seen
    @(posedge clk_cam);
    capture_reset(2);
    add_frame(8, 8, 0);
    blank_left = 8;
    add_frame(300, 64, MinBlank);
    wait_blocks(3);
    drain_all();
    check(int'(sts_lost_frames) == lost, "sts_lost_frames counted a reset between frames");

    // a reset of one camera cycle: an 8-word frame 4 cycles after the rise is lost, the next, 12 cycles after
    // the rise, is stored
    @(posedge clk_cam);
    capture_reset(1);
    settle = 0;
    add_frame(8, 8, 0);
    blank_left = 3;
    add_frame(200, 20, MinBlank);
    wait_blocks(4);
    drain_all();

    // capture clock stopped between frames, then with two words of a frame in the FIFO
    stopped_reset(0);
    add_frame(8, 8, 0);
    blank_left = 8;
    add_frame(300, 64, MinBlank);
    wait_blocks(5);
    drain_all();
    stopped_reset(300);
    add_frame(200, 20, MinBlank);
    wait_blocks(6);
    drain_all();
    held_reset();
    final_checks();
  endtask

  // The capture clock stops and rst_cam_n is low for 200 ns. Once the drop has discarded every stored word it
  // waits only for capture clock edges, and the stream must not be busy then. With words > 0 the clock stops
  // in a frame of that length with words 0 and 1 written into the FIFO and word 2 in the input register.
  task automatic stopped_reset(int words);
    int fell;

    if (words > 0) begin
      stop_position = 3;
      add_frame(words, 30, MinBlank);
      while (!cam_hold)
        cycles(1);
    end else begin
      @(posedge clk_cam);
      cam_hold = 1;
    end
    cycles(20);
    #1.0;
    rst_cam_n = 1'b0;
    #200.0;
    rst_cam_n = 1'b1;

    busy_settles($sformatf("stopped capture clock, %0d words stored", words > 0 ? 2 : 0), "the capture reset",
                 StoppedBusy, StoppedHold, fell);
    check(int'(sts_lost_frames) == model.lost,
          $sformatf("stopped capture clock: LOST reads %0d after the capture reset, expected %0d", sts_lost_frames,
                    model.lost));

    // the clock runs again, and the activity check restarts with it
    cam_live_edges = 0;
    cam_hold = 0;
  endtask

  // sts_busy may be high for the first limit core cycles and must then stay low for hold more; fell gives the
  // cycle after its last high sample in the first part, or -1 when it was high later
  task automatic busy_settles(string place, string after, int limit, int hold, output int fell);
    int high = 0;
    int first = -1;

    fell = 0;
    for (int k = 0; k < limit + hold; k++) begin
      if (sts_busy && k < limit)
        fell = k + 1;
      if (sts_busy && k >= limit) begin
        high++;
        if (first < 0)
          first = k;
      end
      cycles(1);
    end
    check(high == 0, $sformatf("%s: sts_busy high in %0d of the %0d core cycles from %0d after %s, first at cycle %0d, expected low from cycle %0d on",
                               place, high, hold, limit, after, first, limit));
    if (high > 0)
      fell = -1;
  endtask

  // The stream is enabled and cleared again while rst_cam_n is held. The reset falls only once the drop of the
  // disable before it has ended, as at the top when software waits for STATUS.busy first, because a reset
  // inside that drop's wait would turn it into a capture-reset drop. Once released, the lead-in is skipped up
  // to its eof and the next frame is stored and announced.
  task automatic held_reset();
    int fell;
    int seen;
    logic [31:0] frames;

    drain_all();
    enable(1'b0);
    busy_settles("disable before the held reset", "cfg_enable fell", HeldBusy, HeldLead, fell);
    @(posedge clk_cam);
    #1.0;
    rst_cam_n = 1'b0;
    cycles(HeldLead);
    enable(1'b1);
    cycles(HeldEnable);
    enable(1'b0);
    busy_settles("capture reset held", "cfg_enable fell", HeldBusy, StoppedHold, fell);
    if (fell >= 0)
      $display("cam_reset: rst_cam_n held, sts_busy low from %0d to %0d core cycles after cfg_enable fell", fell,
               HeldBusy + StoppedHold);

    // released
    seen = blocks_seen;
    frames = model.frame;
    @(posedge clk_cam);
    #1.0;
    rst_cam_n = 1'b1;
    enable(1'b1);
    cycles(40);
    add_frame(LeadIn, LeadIn, 0);
    add_frame(200, 20, 0);
    wait_blocks(blocks_read + 1);
    drain_all();
    check(blocks_seen == seen + 1 && model.frame == frames + 1,
          $sformatf("capture reset held: %0d blocks announced and %0d frames stored after the release, expected 1 and 1",
                    blocks_seen - seen, model.frame - frames));
  endtask

  // the core reset with a frame on the port, blocks announced and reads in flight
  task automatic test_core_reset();
    int start;

    drain_on = 1;
    start_stream(48'h0000_00FF_0000, 2);
    add_frame(BlockWords, 512, 0);
    add_frame(3000, 100, MinBlank);
    while (blocks_read < 1 || blocks_seen < 1)
      cycles(1);
    while (!(in_frame && frame.words == 3000 && position >= 2100))
      cycles(1);
    start = bursts;
    while (bursts < start + 3 || sent.size() == 0)
      cycles(1);
    core_reset();
    blocks_read = 0;
    blocks_seen = 0;
    cycles(20);
    check(sts_lost_frames == 0 && sts_lines == 0 && !blk_valid, "counts not cleared by the core reset");
    configure(48'h0000_00FF_0000, 2);

    // enabled half way through the frame, which is skipped, so the next frame is frame 0 in slot 0
    enable(1'b1);
    add_frame(700, 70, MinBlank);
    add_frame(BlockWords, 512, 0);
    wait_blocks(2);
    drain_all();
    final_checks();
  endtask

  // both slots held while a frame of three blocks and a short one comes: the frame is dropped whole
  task automatic test_overflow();
    drain_on = 1;
    hold_releases = 1;
    model.watch_slots = 1;
    start_stream(48'h0000_0000_4000, 3);
    add_frame(BlockWords, 512, 0);
    add_frame(3 * BlockWords + 500, 100, MinBlank);
    wait_camera();
    check(sts_overflow, "sts_overflow low after a frame met both slots held");
    check(blocks_read == 2 && read_done.size() == 2, $sformatf("%0d blocks read while both slots were held",
                                                               blocks_read));

    // the newer slot first: the next block needs the older one and still waits
    release_block(read_done[1]);
    cycles(200);
    check(blocks_seen == 2, "a block announced before the older slot was released");
    release_block(read_done[0]);
    read_done.delete();
    hold_releases = 0;
    cycles(400);

    // the drop is over, so the next frame is stored from its first word with the next frame number
    add_frame(500, 50, MinBlank);
    wait_blocks(3);
    drain_all();
    final_checks(1);
    check(model.lost == 1, $sformatf("the model lost %0d frames, the run plans one", model.lost));
    test_mode_reset();
  endtask

  // With test_mode high the core reset reaches the capture side directly and clears sts_overflow and
  // sts_active. Only the pins in reset are judged in test mode, because the netlist's clock gates then load
  // every register behind them in every cycle. Test mode ends inside the reset, and the disabled stream must
  // then stay idle.
  task automatic test_mode_reset();
    enable(1'b0);
    cycles(200);
    test_mode = 1'b1;
    cycles(4);
    add_frame(400, 100, MinBlank);
    while (!streaming(100))
      cycles(4);
    check(sts_active && sts_overflow, $sformatf("sts_active %0d sts_overflow %0d before the core reset in test mode",
                                                sts_active, sts_overflow));
    fork
      core_reset();
    join_none
    repeat (2) @(posedge clk_cam);
    #1.0;
    repeat (3) begin
      check(!rst_core_n, "the core reset ended before test mode");
      check(!sts_active && !sts_overflow, $sformatf("sts_active %0d sts_overflow %0d with rst_core_n low in test mode, cycle %0d",
                                                    sts_active, sts_overflow, cycle));
      @(posedge clk_cam);
      #1.0;
    end
    test_mode = 1'b0;
    while (!rst_core_n)
      cycles(1);
    blocks_read = 0;
    blocks_seen = 0;
    repeat (200) begin
      cycles(1);
      check(!sts_busy && !sts_overflow, $sformatf("sts_busy %0d sts_overflow %0d after the core reset in test mode, cycle %0d",
                                                  sts_busy, sts_overflow, cycle));
    end
    wait_camera();
    cycles(100);
    final_checks();
  endtask

  // The older slot is freed one core cycle later in each trial, counted from the first word of a frame that
  // waits for it, until a trial overflows. The frame of that trial is dropped, and the next one is stored.
  task automatic test_release();
    int trials = 0;
    bit overflowed = 0;

    drain_on = 1;
    hold_releases = 1;
    model.watch_slots = 1;
    start_stream(48'h0000_0001_0000, 4);
    add_frame(2 * BlockWords, 1024, 0);
    for (int offset = ReleaseFirst; offset <= ReleaseLast && !overflowed; offset++) begin
      int guard = 0;
      while (!(camera_idle() && read_done.size() >= 2) && guard < 40000) begin
        cycles(1);
        guard++;
      end
      if (read_done.size() < 2) begin
        fail("release: no block read back to release");
        break;
      end
      add_frame(ReleaseWords, 100, MinBlank);
      while (!in_frame)
        @(posedge clk_cam);
      cycles(offset);
      #1.0;
      release_block(read_done.pop_front());
      while (!streaming(100))
        cycles(4);
      overflowed = sts_overflow;
      model.resolve_overflow(overflowed);
      trials++;
      $display("release: slot freed %0d core cycles into the frame, %s", offset,
               overflowed ? "overflow" : "no overflow");
    end
    check(overflowed && trials > 1, $sformatf("release: %0d trials, %s", trials,
                                              overflowed ? "the first one already overflowed" : "none overflowed"));

    // held releases go out newest first, then the stream stores again
    wait_camera();
    cycles(2000);
    while (read_done.size() > 0)
      release_block(read_done.pop_back());
    hold_releases = 0;
    cycles(400);
    add_frame(ReleaseWords, 100, MinBlank);
    drain_all();
    final_checks(1);
    check(model.lost == 1, $sformatf("the model lost %0d frames, the run plans one", model.lost));
  endtask

  // stream disable in a frame and between frames, enable in a frame, late words after a flush, and a capture
  // reset between frames after the last of them
  task automatic test_flush();
    int lost;
    int lost_before;
    longint frames;

    drain_on = 1;
    start_stream(48'h0000_0002_0000, 2);
    add_frame(300, 30, MinBlank);
    add_frame(1500, 50, MinBlank);
    while (!(in_frame && frame.words == 1500 && position >= 500))
      cycles(1);
    enable(1'b0);
    wait_camera();
    check(sts_lost_frames == 16'd1, $sformatf("sts_lost_frames reads %0d after a disable in a frame",
                                               sts_lost_frames));
    enable(1'b1);
    cycles(40);
    add_frame(300, 30, MinBlank);
    wait_blocks(2);
    drain_all();

    // off between frames, on in a frame that is skipped
    enable(1'b0);
    cycles(100);
    add_frame(600, 60, MinBlank);
    add_frame(300, 30, MinBlank);
    while (!(in_frame && frame.words == 600 && position >= 100))
      cycles(1);
    enable(1'b1);
    wait_blocks(3);
    drain_all();
    check(sts_lost_frames == 16'd1, "sts_lost_frames counted a disable between frames");

    // a capture reset inside the disable's wait ends the wait, and the frame counts once
    add_frame(1500, 50, MinBlank);
    while (!(in_frame && frame.words == 1500 && position >= 500))
      cycles(1);
    enable(1'b0);
    cycles(5);
    capture_reset(2);
    wait_camera();
    check(sts_lost_frames == 16'd2, $sformatf("sts_lost_frames reads %0d after a capture reset in the disable wait",
                                               sts_lost_frames));
    enable(1'b1);
    cycles(40);
    add_frame(300, 30, MinBlank);
    wait_blocks(4);
    drain_all();

    // late words: in the wait's last cycle and in the flush's first cycle, counted with or without a capture
    // reset after them; after the flush, never counted
    lost = model.lost;
    frames = model.frame;
    late_word(15, 1, 1);
    late_word(16, 1, 1);
    late_word(16, 0, 1);
    late_word(200, 0, 0);

    // The start of the last late word's frame reached the core side while the stream was idle. A capture reset
    // between frames then finds no stored word and no frame being stored, so that frame stays uncounted.
    lost_before = int'(sts_lost_frames);
    @(posedge clk_cam);
    capture_reset(2);
    add_frame(8, 8, 0);
    blank_left = 8;
    wait_camera();
    cycles(20);
    check(int'(sts_lost_frames) == lost_before,
          $sformatf("capture reset between frames after a late word: LOST moved by %0d, expected 0",
                    int'(sts_lost_frames) - lost_before));
    add_frame(300, 30, MinBlank);
    wait_blocks(5);
    drain_all();
    final_checks();
    check(model.lost == lost + 3 && model.frame == frames + 4,
          $sformatf("the model lost %0d frames and numbered %0d in the late-word trials, the run plans 3 and 4",
                    model.lost - lost, model.frame - frames));
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
      #1.0;
    end
  endtask

  // The camera clock stops after the edge that registers a frame's first word, and the stream is disabled at
  // core edge c. The clock resumes after edge c + resume, so that the word is written before edge
  // c + resume + 1 and reaches the core side after edge c + resume + 2. The wait's last cycle follows edge
  // c + 17 and the flush's first cycle edge c + 18.
  task automatic late_word(int resume, bit reset, bit counted);
    longint disabled;

    stop_after_first = 1;
    add_frame(400, 40, MinBlank);
    while (!cam_hold)
      cycles(1);

    // the first word is in the capture side's input register only, so the model forgets it
    model.current = null;
    model.in_frame = 0;
    model.line_count = 0;
    words_stored--;
    cam_enabled = 0;
    armed = 0;
    @(posedge clk_core);
    #1.0;
    cfg_enable = 1'b0;
    settle = Settle;
    disabled = cycle;
    wait_cycle(disabled + resume);
    cam_hold = 0;
    if (reset) begin
      wait_cycle(disabled + 19);
      capture_reset(2);
    end
    if (counted) begin
      model.lost++;
      model.frame++;
    end

    // enabled again in the rest of the frame, which is skipped
    while (!streaming(100))
      cycles(4);
    enable(1'b1);
    wait_camera();
    check(int'(sts_lost_frames) == model.lost,
          $sformatf("late word %0d cycles after the disable, capture reset %0d: LOST reads %0d, expected %0d",
                    resume + 2, reset, sts_lost_frames, model.lost));
  endtask

  // The ring length changes between frames with the stream disabled and no block held. A block that finds the
  // ring position at or past the new length takes position 0, and the position then wraps at the new length.
  localparam logic [47:0] RingBase = 48'h0000_0005_0000;
  localparam int RingLengths[4] = '{5, 2, 4, 3};
  localparam int RingBlocks[4] = '{4, 3, 2, 3};
  localparam int RingPositions[12] = '{0, 1, 2, 3, 0, 1, 0, 1, 2, 0, 1, 2};

  task automatic test_ring();
    int total = 0;

    drain_on = 1;
    random_gaps = 0;
    start_stream(RingBase, RingLengths[0]);
    for (int step = 0; step < $size(RingLengths); step++) begin
      if (step > 0) begin
        enable(1'b0);
        cycles(20);
        drain_all();
        cycles(20);
        check(!sts_busy && !blk_valid, "ring: the partition still holds a block where the ring length may change");
        configure(RingBase, RingLengths[step]);
        enable(1'b1);
        cycles(40);
      end
      repeat (RingBlocks[step])
        add_frame(BlockWords, 512, 0);
      total += RingBlocks[step];
      wait_blocks(total);
    end
    drain_all();
    final_checks();

    check(lba_seen.size() == $size(RingPositions), $sformatf("ring: %0d blocks announced, the run plans %0d",
                                                             lba_seen.size(), $size(RingPositions)));
    foreach (lba_seen[i])
      if (i < $size(RingPositions)) begin
        logic [47:0] expected = RingBase + 48'(16 * RingPositions[i]);
        $display("ring: block %0d lba 0x%0h, expected 0x%0h (position %0d)  %s", i, lba_seen[i], expected,
                 RingPositions[i], lba_seen[i] == expected ? "pass" : "fail");
        check(lba_seen[i] == expected, $sformatf("ring: block %0d at lba 0x%0h, expected 0x%0h", i, lba_seen[i],
                                                 expected));
      end
  endtask

  // Capture resets while the block of slot 1 is read back and a frame is written into slot 0. Each reset falls
  // at one of ReadResetOffsets after a core edge, in a burst at one of ReadResetBeats, and both of its edges
  // stay EdgeMargin clear of every edge of either clock.
  localparam real ReadResetOffsets[6] = '{1.2, 2.5, 3.7, 6.0, 7.3, 8.5};
  localparam int ReadResetBeats[4] = '{3, 11, 19, 27};
  localparam int ReadResetBurst = 4;
  localparam int ReadResetWords = 1000;
  localparam real EdgeMargin = 1.0;

  realtime cam_edge = 0;

  always @(posedge clk_cam)
    cam_edge = $realtime;

  function automatic bit clear_of_edges(realtime moment);
    real half = CameraPeriod / 2.0;
    real since_cam = moment - cam_edge;
    real since_core = moment - core_edge;
    since_cam = since_cam - half * $floor(since_cam / half);
    since_core = since_core - core_period / 2.0 * $floor(since_core / (core_period / 2.0));
    return since_cam >= EdgeMargin && half - since_cam >= EdgeMargin && since_core >= EdgeMargin &&
           core_period / 2.0 - since_core >= EdgeMargin;
  endfunction

  // the SSD reads the whole block in 32-beat requests
  function automatic void queue_block(swa_block block);
    for (int first = 0; first < block_beats(block); first += 32)
      void'(queue_read(block.slot, first, 32, block));
  endfunction

  task automatic read_reset(swa_block block, real offset, int beat);
    int lost = int'(sts_lost_frames);
    int model_lost = model.lost;
    int start;
    realtime fall;
    realtime rise;
    int low = 0;
    int guard = 0;

    add_frame(ReadResetWords, 100, 100);
    while (!streaming(200))
      cycles(1);
    start = bursts;
    queue_block(block);

    // the reset falls offset after the edge that shows the chosen beat, or a few beats later if that moment
    // is too close to a camera edge
    do begin
      @(posedge clk_core);
      #0.1;
      guard++;
    end while (!(bursts == start + ReadResetBurst && head_received() >= beat && clear_of_edges(core_edge + offset))
               && guard < 4000);
    check(guard < 4000, $sformatf("cam_reset_read: no reset moment %0.1f ns after a core edge in burst %0d",
                                  offset, ReadResetBurst));
    fall = core_edge + offset;
    beat = head_received();
    #(fall - $realtime);
    rst_cam_n = 1'b0;
    do
      low++;
    while (!clear_of_edges(fall + low * core_period) || low < 3);
    rise = fall + low * core_period;
    #(rise - $realtime);
    rst_cam_n = 1'b1;

    wait_reads(20000);
    wait_camera();
    cycles(50);
    check(model.lost == model_lost + 1, "cam_reset_read: the scenario's reset found no frame being stored");
    $display("read_reset %5.2f ns %2d beats %0d cycles low: LOST moved by %0d, expected 1  %s", offset, beat, low,
             int'(sts_lost_frames) - lost, int'(sts_lost_frames) == lost + 1 ? "pass" : "fail");
    check(int'(sts_lost_frames) == lost + 1,
          $sformatf("cam_reset_read: reset %0.2f ns after a core edge at beat %0d of a burst: LOST moved by %0d, expected 1",
                    offset, beat, int'(sts_lost_frames) - lost));
  endtask

  task automatic test_cam_reset_read();
    swa_block held;

    drain_on = 1;
    hold_releases = 1;
    random_gaps = 0;
    start_stream(48'h0000_0006_0000, 4);
    add_frame(BlockWords, 512, 0);
    add_frame(BlockWords, 512, 0);
    wait_blocks(2);
    cycles(100);
    release_block(read_done[0]);
    held = read_done[1];
    read_done.delete();
    check(held.slot == 1'b1, "cam_reset_read: the held block is not in slot 1");

    foreach (ReadResetOffsets[i])
      foreach (ReadResetBeats[j])
        read_reset(held, ReadResetOffsets[i], ReadResetBeats[j]);

    // the held block once more, then the stream stores again in both slots
    queue_block(held);
    wait_reads(20000);
    hold_releases = 0;
    release_block(held);
    add_frame(BlockWords + 300, 100, MinBlank);
    wait_blocks(4);
    drain_all();
    final_checks();
    check(model.lost == $size(ReadResetOffsets) * $size(ReadResetBeats),
          $sformatf("the model lost %0d frames, the run plans %0d", model.lost,
                    $size(ReadResetOffsets) * $size(ReadResetBeats)));
  endtask

  // requests of every length, 0 meaning 32, from a full and a short block and from free slots, first while
  // a frame waits in the FIFO for a slot and then while it is written
  task automatic test_reads();
    swa_block full;
    swa_block short_block;

    drain_on = 1;
    hold_releases = 1;
    start_stream(48'h0000_0003_0000, 2);
    add_frame(BlockWords + 700, 64, MinBlank);
    wait_blocks(2);
    full = read_done[0];
    short_block = read_done[1];
    read_done.delete();
    add_frame(24, 8, MinBlank);
    while (plan.size() > 0 || in_frame)
      cycles(1);
    cycles(100);

    slots_full = 1;
    for (int length = 0; length <= 32; length++) begin
      int beats = length == 0 ? 32 : length;
      int first = $urandom_range(0, 256 - beats) + (length % 2 == 0 ? 256 : 0);
      read_request request;
      request = queue_read(full.slot, first, beats, full);
      request.as_zero = length == 0;
      first = $urandom_range(0, 256 - beats) + (length % 4 == 1 ? 256 : 0);
      request = queue_read(short_block.slot, first, beats, short_block);
      request.as_zero = length == 0;
    end
    wait_reads(20000);

    // lone requests with the frame still waiting
    for (int beats = PromptBeats; beats <= 32; beats += 9) begin
      void'(queue_read(full.slot, $urandom_range(0, 1) * 256 + $urandom_range(0, 256 - beats), beats, full));
      wait_reads(400);
      void'(queue_read(short_block.slot, $urandom_range(0, 256 - beats), beats, short_block));
      wait_reads(400);
    end
    slots_full = 0;
    check(full_prompts >= 8, $sformatf("only %0d lone requests measured with both slots held", full_prompts));

    // slot 0 freed: the waiting frame is written there while the short block is read
    release_block(full);
    for (int length = 32; length >= 0; length--) begin
      int beats = length == 0 ? 32 : length;
      read_request request;
      request = queue_read(short_block.slot, $urandom_range(0, 256 - beats), beats, short_block);
      request.as_zero = length == 0;
    end
    wait_reads(20000);

    // the waiting frame is in slot 0; slot 1 freed, then read at every length as zero
    release_block(short_block);
    cycles(50);
    quiet_fifo = 1;
    for (int length = 0; length <= 32; length++) begin
      int beats = length == 0 ? 32 : length;
      read_request request;
      request = queue_read(1'b1, $urandom_range(0, 512 - beats) / 256 * 256 + $urandom_range(0, 256 - beats),
                           beats, null);
      request.as_zero = length == 0;
    end
    wait_reads(20000);
    quiet_fifo = 0;
    wait_blocks(3);
    hold_releases = 0;
    while (read_done.size() > 0)
      release_block(read_done.pop_front());

    // a slot that is being filled reads as written so far, in both slots
    add_frame(BlockWords, 512, 0);
    add_frame(BlockWords, 512, 0);
    read_filling(3);
    read_filling(4);
    wait_blocks(5);
    drain_all();
    final_checks();
  endtask

  // capture reset window

  realtime core_edge = 0;
  int window_cases = 0;
  int window_failed = 0;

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

  // The scoreboard reports a wrong frame number at the announcement. The block and the model then take the
  // partition's number, so that the held block is not reported in every cycle and the next case is judged
  // on its own.
  task automatic window_announced(int seen);
    int guard = 0;
    while (blocks_seen == seen && guard < 4000) begin
      @(posedge clk_core);
      #0.1;
      guard++;
    end
    if (blocks_seen > seen && shown != null && shown.frame != frame_seen) begin
      shown.frame = frame_seen;
      model.frame = frame_seen + 1;
    end
  endtask

  task automatic window_row(string place, real lag, string when, string first, int lost_before, int lost_expected,
                            logic [31:0] expected, int seen);
    int lost_delta = int'(sts_lost_frames) - lost_before;
    bit announced = blocks_seen > seen;
    bit passed = announced && lost_delta == lost_expected && frame_seen == expected;

    window_cases++;
    $display("window %-6s %6.3f %-6s %-6s %s %s %s %s  %s", place, lag, when, first,
             right($sformatf("%0d", lost_expected), 5), right($sformatf("%0d", lost_delta), 5),
             right($sformatf("%0d", expected), 6), right(announced ? $sformatf("%0d", frame_seen) : "none", 6),
             passed ? "pass" : "fail");
    if (passed)
      return;
    window_failed++;
    fail($sformatf("cam_reset_window: %s case, lag %0.3f ns, at %s: LOST moved by %0d and the next frame is %s, expected %0d and %0d",
                   place, lag, when, lost_delta, announced ? $sformatf("%0d", frame_seen) : "not announced",
                   lost_expected, expected));
    model.lost = int'(sts_lost_frames);
  endtask

  // rst_cam_n falls delay core cycles after the camera edge that writes the frame's first word
  task automatic window_start(real lag, int delay);
    int lost;
    int seen;
    logic [31:0] expected;
    realtime written;
    real measured;
    int guard = 0;

    wait_camera();
    lost = int'(sts_lost_frames);
    expected = model.frame + 1;
    seen = blocks_seen;

    // the word goes on the port at the next edge, is registered at the one after and written at the third
    do begin
      @(posedge clk_cam);
      #0.5;
      written = $realtime - 0.5 + 3 * CameraPeriod;
      guard++;
    end while ((lag_of(written) < lag - WindowTolerance || lag_of(written) > lag + WindowTolerance) && guard < 100);
    check(guard < 100, $sformatf("cam_reset_window: no camera edge %0.1f ns after a core edge in 100 cycles", lag));
    add_frame(WindowWords, WindowWords, 0);
    add_frame(WindowStored, WindowStored, MinBlank);
    repeat (3) @(posedge clk_cam);
    measured = lag_of($realtime);

    #(WindowDelay + delay * core_period);
    rst_cam_n = 1'b0;
    cam_reset_hold = 2;
    while (cam_reset_hold > 0)
      @(posedge clk_cam);

    window_announced(seen);
    wait_camera();
    window_row("start", measured, $sformatf("%0d", delay), "-", lost, 1, expected, seen);
  endtask

  // late_word's disable with the camera clock stopped, and a capture reset in flush cycle flush_cycle, or in
  // the wait's last cycle for 0, or none for -1
  task automatic window_flush(int flush_cycle);
    int lost;
    int seen;
    logic [31:0] expected;
    longint disabled;
    real measured;

    wait_camera();
    lost = int'(sts_lost_frames);
    expected = model.frame + 1;
    seen = blocks_seen;

    stop_after_first = 1;
    add_frame(FlushWords, 40, 0);
    add_frame(WindowStored, WindowStored, MinBlank);
    while (!cam_hold)
      cycles(1);

    // the first word is in the capture side's input register only
    model.current = null;
    model.in_frame = 0;
    model.line_count = 0;
    words_stored--;
    cam_enabled = 0;
    armed = 0;
    @(posedge clk_core);
    #1.0;
    cfg_enable = 1'b0;
    settle = Settle;
    disabled = cycle;
    wait_cycle(disabled + FlushResume);
    cam_hold = 0;
    @(posedge clk_cam);
    measured = lag_of($realtime);
    if (flush_cycle >= 0) begin
      wait_cycle(disabled + FlushReset + flush_cycle);
      capture_reset(2);
    end

    // the word written after the disable belongs to a frame that is counted once
    model.lost++;
    model.frame++;

    // enabled again in the rest of the frame, which is skipped
    while (!streaming(80))
      cycles(4);
    enable(1'b1);
    window_announced(seen);
    wait_camera();
    window_row("flush", measured, flush_cycle < 0 ? "none" : $sformatf("%0d", flush_cycle), "-", lost, 1,
               expected, seen);
  endtask

  // A whole-block frame is followed at once by a frame whose first word is written delay core cycles before
  // rst_cam_n falls. The first frame's block closes with its eof, so its announcement shows that every word
  // of that frame had left the packer before the reset.
  task automatic window_pair(real lag, int delay, output bit stored);
    int lost;
    int seen;
    int lines;
    logic [31:0] expected;
    realtime written;
    real measured;
    longint reset_cycle;
    int guard = 0;

    drain_all();
    lost = int'(sts_lost_frames);
    lines = model.lines;
    expected = model.frame + 2;
    seen = blocks_seen;

    do begin
      @(posedge clk_cam);
      #0.5;
      written = $realtime - 0.5 + (3 + BlockWords) * CameraPeriod;
      guard++;
    end while ((lag_of(written) < lag - WindowTolerance || lag_of(written) > lag + WindowTolerance) && guard < 100);
    check(guard < 100, $sformatf("cam_reset_window: no camera edge %0.1f ns after a core edge in 100 cycles", lag));
    add_frame(BlockWords, 512, 0);
    add_frame(WindowWords, WindowWords, 0);
    add_frame(WindowStored, WindowStored, MinBlank);
    repeat (3 + BlockWords) @(posedge clk_cam);
    measured = lag_of($realtime);

    #(WindowDelay + delay * core_period);
    rst_cam_n = 1'b0;
    reset_cycle = cycle;
    cam_reset_hold = 2;
    while (cam_reset_hold > 0)
      @(posedge clk_cam);

    // first frame lost: its block leaves the model, which also takes back its slot, LBA and line count
    wait_cycle(reset_cycle + PairDecide);
    stored = blocks_seen > seen;
    if (!stored) begin
      check(model.announced.size() == 1 && model.announced[0].frame == expected - 2 && model.announced[0].full(),
            "bench: the model holds no whole block of the first frame of a pair case");
      void'(model.withdraw());
      model.lost++;
      model.lines = lines;
    end

    seen = blocks_seen;
    window_announced(seen);
    wait_camera();
    window_row("pair", measured, $sformatf("%0d", delay), stored ? "stored" : "lost", lost, stored ? 1 : 2, expected,
               seen);
  endtask

  // Double cases: both slots are held by two frames of HeldWords, a short frame waits whole in the FIFO for a
  // block time, and the frame after it is cleared by a capture reset, by a disable or by an overflow and then
  // a capture reset. Both frames take a number; LOST counts both, except after a disable, which counts one.
  localparam int HeldWords = 64;
  localparam int DoubleResetFirst = 6;
  localparam int DoubleResetSecond = 40;
  localparam int DoubleResetEdges = 5;
  localparam real DoubleResetDelays[5] = '{1.0, 3.7, 6.3, 9.0, 11.6};
  localparam int DoubleDisableSecond = 30;
  localparam int DoubleDisableFirstMax = 12;
  localparam int DoubleDisableCycles = 60;
  localparam int DoubleOverflowSecond = 400;
  localparam int DoubleOverflowResets[2] = '{10, 40};

  typedef enum int {
    DoubleReset,
    DoubleDisable,
    DoubleOverflow
  } double_t;

  // delay: ns after camera edge DoubleResetEdges of the second frame for a reset, camera cycles after its first
  // word for a disable, camera cycles after sts_overflow for an overflow
  task automatic window_double(double_t kind, int first_words, real delay);
    int second_words = kind == DoubleReset ? DoubleResetSecond :
                       kind == DoubleDisable ? DoubleDisableSecond : DoubleOverflowSecond;
    int lost;
    int seen;
    int lines;
    int guard = 0;
    logic [31:0] expected;
    real measured;
    string when;

    drain_all();
    hold_releases = 1;
    add_frame(HeldWords, HeldWords, MinBlank);
    add_frame(HeldWords, HeldWords, MinBlank);
    while (read_done.size() < 2 && guard < 40000) begin
      cycles(1);
      guard++;
    end
    check(read_done.size() == 2, "cam_reset_window: the slots of a double case are not held");
    lost = int'(sts_lost_frames);
    lines = model.lines;
    expected = model.frame + 2;
    seen = blocks_seen;

    add_frame(first_words, first_words, MinBlank);
    add_frame(second_words, second_words, 100);
    do begin
      @(posedge clk_cam);
      #0.1;
    end while (!(plan.size() == 0 && in_frame && position == 1));
    measured = lag_of($realtime - 0.1);

    case (kind)
      DoubleReset: begin
        repeat (DoubleResetEdges) @(posedge clk_cam);
        #(delay - 0.1);
        measured = lag_of($realtime);
        rst_cam_n = 1'b0;
        #(CameraPeriod);
        rst_cam_n = 1'b1;
        when = $sformatf("%0.1f", delay);
      end
      DoubleDisable: begin
        repeat (int'(delay)) @(posedge clk_cam);
        @(posedge clk_core);
        #1.0;
        cfg_enable = 1'b0;
        set_enable(1'b0);
        cycles(DoubleDisableCycles - 1);
        enable(1'b1);
        when = $sformatf("%0d", int'(delay));
      end
      default: begin
        guard = 0;
        while (!sts_overflow && guard < 1000) begin
          @(posedge clk_cam);
          guard++;
        end
        check(sts_overflow, "cam_reset_window: the second frame of an overflow case does not overflow");
        repeat (int'(delay)) @(posedge clk_cam);
        measured = lag_of($realtime + 1.0);
        capture_reset(2);
        // the capture reset clears the flag on the third camera edge after it asserts
        @(posedge clk_cam);
        #0.1;
        check(!sts_overflow, "cam_reset_window: sts_overflow still set three camera edges after a capture reset");
        when = $sformatf("%0d", int'(delay));
      end
    endcase
    wait_camera();
    cycles(50);

    // the model closed the first frame's block, which the drop cleared from the FIFO
    check(model.announced.size() == 1 && model.announced[0].words.size() == first_words,
          "bench: the model holds no block of the first frame of a double case");
    void'(model.withdraw());
    if (kind != DoubleDisable)
      model.lost++;
    model.lines = lines;

    while (read_done.size() > 0)
      release_block(read_done.pop_front());
    hold_releases = 0;
    cycles(100);
    add_frame(WindowStored, WindowStored, MinBlank);
    window_announced(seen);
    wait_camera();
    window_row(kind == DoubleReset ? "reset" : kind == DoubleDisable ? "enable" : "over", measured, when,
               $sformatf("%0d", first_words), lost, kind == DoubleDisable ? 1 : 2, expected, seen);
  endtask

  task automatic test_cam_reset_window();
    watchdog_ns = 6_000_000;
    drain_on = 1;
    start_stream(48'h0000_0004_0000, 3);
    $display("window %-6s %6s %-6s %-6s %5s %5s %6s %6s  %s", "case", "lag_ns", "reset", "first", "lost", "seen",
             "frame", "seen", "result");
    for (int i = 0; i < $size(WindowLags); i++)
      for (int delay = 0; delay <= WindowCycles; delay++)
        window_start(WindowLags[i], delay);
    for (int flush_cycle = -1; flush_cycle <= FlushCycles; flush_cycle++)
      window_flush(flush_cycle);

    // a later reset cannot find words of the first frame that an earlier one missed
    for (int i = 0; i < $size(WindowLags); i++) begin
      bit stored_earlier = 0;
      for (int delay = 0; delay <= PairCycles; delay++) begin
        bit stored;
        window_pair(WindowLags[i], delay, stored);
        check(stored || !stored_earlier,
              $sformatf("cam_reset_window: pair case, lag %0.1f ns: the first frame is stored with an earlier reset but lost with the reset at %0d",
                        WindowLags[i], delay));
        stored_earlier = stored_earlier || stored;
      end
    end

    // two started frames cleared by one drop
    foreach (DoubleResetDelays[i])
      window_double(DoubleReset, DoubleResetFirst, DoubleResetDelays[i]);
    for (int words = 1; words <= DoubleDisableFirstMax; words++)
      window_double(DoubleDisable, words, 4 + (words - 1) % 5);
    foreach (DoubleOverflowResets[i])
      window_double(DoubleOverflow, DoubleResetFirst, DoubleOverflowResets[i]);
    drain_all();
    final_checks();
    $display("window: %0d of %0d cases failed", window_failed, window_cases);
  endtask

  task automatic read_filling(int order);
    while (!(model.current != null && model.current.order == order && model.current.words.size() >= FillingWords))
      cycles(4);
    void'(queue_read(model.current.slot, 0, 2, model.current));
  endtask

  // watchdog
  longint watchdog_ns = 2_000_000;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0d ms", test_name, watchdog_ns / 1_000_000));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    model = new(0);
    shown = null;
    last_taken = null;
    void'($value$plusargs("test=%s", test_name));
    seed = $urandom();
    $display("run %s, camera seed 0x%08h", test_name, seed);

    fork
      drain_loop();
    join_none
    power_on();
    case (test_name)
      "sustained": test_sustained();
      "read_port": test_read_port();
      "short_frames": test_short_frames();
      "cam_reset": test_cam_reset();
      "core_reset": test_core_reset();
      "overflow": test_overflow();
      "release": test_release();
      "flush": test_flush();
      "reads": test_reads();
      "ring": test_ring();
      "cam_reset_read": test_cam_reset_read();
      "cam_reset_window": test_cam_reset_window();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d blocks, %0d bursts, LOST %0d, LINES %0d, overflow %0d", test_name, blocks_seen, bursts,
             sts_lost_frames, sts_lines, sts_overflow);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
