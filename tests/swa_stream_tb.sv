`timescale 1ns / 1ps

module swa_stream_tb;

  import swa_model::swa_block;
  import swa_model::camera_word;
  import swa_model::BlockWords;

  localparam real CameraPeriod = 13.468;
  localparam int LeadIn = 24;

  // a burst that has not started this long after its grant is taken as lost
  localparam int GrantTimeout = 400;

  class read_request;
    bit slot;
    int first;
    int beats;
    bit as_zero;
    logic [127:0] expect_beats[$];
    swa_block block;
    bit granted;
    longint grant_cycle;
    longint last_cycle;
    int received;

    function new(bit slot, int first, int beats, swa_block block);
      this.slot = slot;
      this.first = first;
      this.beats = beats;
      this.as_zero = 0;
      this.block = block;
      this.granted = 0;
      this.grant_cycle = 0;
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

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // camera edges sit an odd number of picoseconds off the core edges
  initial begin
    #1.001;
    forever #(CameraPeriod / 2.0) clk_cam = ~clk_cam;
  end

  // ports
  logic         rst_core_n = 1;
  logic         rst_cam_n = 1;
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
    .test_mode       (1'b0),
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
  string test_name = "read_port";

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // camera: a frame plan, words pushed into the model once capture is armed
  typedef struct {
    int words;
    int line;
    int blank;
    bit captured;
  } frame_t;

  frame_t plan[$];
  frame_t frame;
  bit in_frame = 0;
  int position = 0;
  int blank_left = 0;
  longint serial = 0;
  longint cam_cycle = 0;
  logic [31:0] seed = 0;

  function automatic void add_frame(int words, int line, int blank, bit captured);
    frame_t entry;
    entry.words = words;
    entry.line = line;
    entry.blank = blank;
    entry.captured = captured;
    plan.push_back(entry);
  endfunction

  always @(posedge clk_cam) begin
    cam_cycle++;
    if (!in_frame && blank_left == 0 && plan.size() > 0) begin
      frame = plan.pop_front();
      in_frame = 1;
      position = 0;
    end
    if (in_frame) begin
      logic [31:0] word;
      bit eol;
      bit eof;
      word = camera_word(seed, 0, serial);
      eol = (position + 1) % frame.line == 0 || position + 1 == frame.words;
      eof = position + 1 == frame.words;
      cam_data <= word;
      cam_valid <= 1'b1;
      cam_eol <= eol;
      cam_eof <= eof;
      if (frame.captured)
        model.push(word, eol, eof, cam_cycle);
      serial++;
      position++;
      if (position == frame.words) begin
        in_frame = 0;
        blank_left = frame.blank;
      end
    end else begin
      // junk on the data lines while valid is low
      cam_data <= $urandom();
      cam_valid <= 1'b0;
      cam_eol <= 1'($urandom_range(0, 1));
      cam_eof <= 1'($urandom_range(0, 1));
      if (blank_left > 0)
        blank_left--;
    end
  end

  // core side state
  longint cycle = 0;
  bit reset_seen = 0;
  bit judged = 0;
  int since_release = 0;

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
  swa_block taken[$];
  int blocks_seen = 0;

  // read port: the router's side, with two credits
  read_request to_send[$];
  read_request sent[$];
  bit hold_grants = 0;
  int send_gap = 0;
  int arriving = 0;
  int queued = 0;
  int queued_history[3] = '{0, 0, 0};
  int bursts = 0;
  int ready_low_seen = 0;
  longint burst_start = -1;
  int burst_beats = 0;
  bit release_pending = 0;
  bit release_slot = 0;

  function automatic int ungranted();
    foreach (sent[i])
      if (!sent[i].granted)
        return i;
    return -1;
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

    if (!rst_core_n)
      last_taken = null;

    // in reset
    if (judged && !rst_core_n) begin
      check(!rd_req_ready, "rd_req_ready high while rst_core_n is low");
      check(!rd_valid && !blk_valid, $sformatf("rd_valid %0d blk_valid %0d while rst_core_n is low", rd_valid,
                                               blk_valid));
    end

    if (judged && rst_core_n) begin
      // block announcement
      case (blk_state)
        BlockWait: if (blk_valid) begin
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
          blk_state = BlockWait;
        end
      endcase

      // a taken block's fields stay on the pins until the next announcement
      if (!blk_valid && last_taken != null)
        check_block_fields(last_taken, "after blk_valid fell");

      // read beats
      if (rd_valid) begin
        if (sent.size() == 0 || !sent[0].granted) begin
          fail("rd_valid with no granted request");
        end else begin
          read_request request;
          request = sent[0];
          if (request.received == 0) begin
            check(cycle >= request.grant_cycle + 3,
                  $sformatf("first beat %0d cycles after its grant left the register, two at the least",
                            cycle - request.grant_cycle - 1));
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
          request.last_cycle = cycle;
          request.received++;
          if (request.received == request.beats) begin
            void'(sent.pop_front());
            queued--;
            bursts++;
          end
        end
      end else if (sent.size() > 0 && sent[0].received > 0) begin
        fail($sformatf("gap in the burst of slot %0d beat %0d after %0d beats", sent[0].slot, sent[0].first,
                       sent[0].received));
      end else if (sent.size() > 0 && sent[0].granted && cycle > sent[0].grant_cycle + GrantTimeout) begin
        fail($sformatf("no beat %0d cycles after the grant of slot %0d beat %0d", GrantTimeout, sent[0].slot,
                       sent[0].first));
        sent[0].grant_cycle = cycle;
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
        sent.push_back(request);
        arriving = 1;
        send_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
      end
      if (grant_allowed()) begin
        read_request request;
        request = sent[ungranted()];
        rd_ready <= 1'b1;
        request.granted = 1;
        request.grant_cycle = cycle;
      end
      if (release_pending) begin
        rel_valid <= 1'b1;
        rel_slot <= release_slot;
        release_pending = 0;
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

  // the SSD's reads of a block, in requests of random length inside each 256-beat half
  task automatic read_block(swa_block block, int beats);
    int next = 0;
    while (next < beats) begin
      int half_end = (next / 256 + 1) * 256;
      int count = $urandom_range(1, 32);
      if (next + count > half_end)
        count = half_end - next;
      if (next + count > beats)
        count = beats - next;
      void'(queue_read(block.slot, next, count, block));
      next += count;
    end
    wait_reads(20000);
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

  // two requests held with no grant, then granted one at a time
  task automatic test_queue();
    read_request first;
    read_request second;
    int guard = 0;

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
  endtask

  // blocks filled and read back while the next one is captured
  task automatic test_blocks();
    logic [47:0] base = 48'h0123_4FFF_FFF0;
    int ring = 2;
    int guard = 0;
    int read_count = 0;

    #1.0;
    cfg_lba_base = base;
    cfg_lba_blocks = 24'(ring);
    model.configure(base, ring);
    cycles(4);
    #1.0;
    cfg_enable = 1'b1;
    cycles(40);

    // capture arms on the lead-in's last word; a whole-block frame, then a full and a short block in one frame
    add_frame(LeadIn, LeadIn, 0, 0);
    add_frame(BlockWords, 512, 0, 1);
    add_frame(BlockWords + 700, 100, 0, 1);

    while (read_count < 3 && guard < 200000) begin
      if (taken.size() > 0) begin
        swa_block block = taken.pop_front();
        int beats = block.full() ? 512 : (block.bytes() + 15) / 16 + 17;
        read_block(block, beats);
        release_pending = 1;
        release_slot = block.slot;
        cycles(2);
        read_count++;
      end else begin
        cycles(16);
        guard += 16;
      end
    end
    check(read_count == 3, $sformatf("only %0d of 3 blocks announced", read_count));
    check(blocks_seen == 3 && model.announced.size() == 0, $sformatf("%0d blocks announced, the model closed %0d",
                                                                     blocks_seen, model.blocks));
    cycles(40);

    // both slots released: every beat reads as zero again
    void'(queue_read(1'b0, 0, 32, null));
    void'(queue_read(1'b1, 480, 32, null));
    wait_reads(400);
    cycles(40);
    check(!sts_busy, "sts_busy high with no words, block, request or beat held");
    check(!sts_overflow, "sts_overflow set although no word met a full FIFO");
    check(sts_lost_frames == 16'd0, $sformatf("sts_lost_frames reads %0d, expected 0", sts_lost_frames));
    check(int'(sts_lines) == model.lines, $sformatf("sts_lines reads %0d, expected %0d", sts_lines, model.lines));
  endtask

  // A two-cycle capture reset between frames finds nothing to drop. The 8-word frame after it is lost
  // because its start was not seen, and the frame right behind it must be stored.
  task automatic test_capture_reset();
    int guard = 0;
    int expected = blocks_seen + 1;

    while (in_frame || blank_left > 0 || plan.size() > 0)
      cycles(1);
    cycles(40);

    @(posedge clk_cam);
    #1.0;
    rst_cam_n = 1'b0;
    repeat (2) @(posedge clk_cam);
    #1.0;
    rst_cam_n = 1'b1;
    add_frame(8, 8, 0, 0);
    add_frame(300, 64, 0, 1);

    while (taken.size() == 0 && guard < 4000) begin
      cycles(1);
      guard++;
    end
    check(blocks_seen == expected, $sformatf("capture reset: %0d blocks announced after it, expected 1",
                                             blocks_seen - expected + 1));
    if (taken.size() > 0) begin
      swa_block block = taken.pop_front();
      read_block(block, (block.bytes() + 15) / 16);
      release_pending = 1;
      release_slot = block.slot;
    end
    cycles(40);
    check(sts_lost_frames == 16'd0, $sformatf("sts_lost_frames reads %0d after a capture reset between frames",
                                              sts_lost_frames));
    check(int'(sts_lines) == model.lines, $sformatf("sts_lines reads %0d, expected %0d", sts_lines, model.lines));
  endtask

  // the core reset holds every port that takes a transfer
  task automatic test_reset();
    void'(queue_read(1'b0, 64, 16, null));
    void'(queue_read(1'b1, 64, 16, null));
    hold_grants = 1;
    cycles(10);
    #1.0;
    rst_core_n = 1'b0;
    to_send.delete();
    sent.delete();
    queued = 0;
    arriving = 0;
    hold_grants = 0;
    cycles(10);
    release_core();
    cycles(10);
    check(rd_req_ready, "rd_req_ready still low 10 cycles after the core reset");
    void'(queue_read(1'b1, 0, 4, null));
    wait_reads(200);
  endtask

  // watchdog
  initial begin
    #400_000;
    fail($sformatf("watchdog: run %s still going after 400 us", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new(0);
    shown = null;
    void'($value$plusargs("test=%s", test_name));
    seed = $urandom();
    $display("run %s, camera seed 0x%08h", test_name, seed);

    power_on();
    case (test_name)
      "read_port": begin
        test_queue();
        test_blocks();
        test_capture_reset();
        test_reset();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d blocks, %0d bursts", test_name, blocks_seen, bursts);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
