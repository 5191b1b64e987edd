diff --git a/tb/swa_tb.sv b/tb/swa_tb.sv
index 0a74799..dad8348 100644
--- a/tb/swa_tb.sv
+++ b/tb/swa_tb.sv
@@ -82,6 +82,16 @@ module swa_tb;
   localparam int LateBlank = 20;
   localparam int LateWords = 64;
 
+  // The cam_reset run ends with a frame of stream 0 whose first word is written into the FIFO on a camera edge
+  // that lags a core edge by WindowLag, and rst_cam0_n falls WindowDelay plus WindowCycles core periods after
+  // that edge. The skipped lead-in ends just before the frame, so the partition's clock runs throughout.
+  localparam real WindowLag = 3.0;
+  localparam real WindowTolerance = 0.3;
+  localparam real WindowDelay = 0.3;
+  localparam int WindowCycles = 2;
+  localparam int WindowWords = 40;
+  localparam int WindowSearch = 24;
+
   // clocks
   real core_period = 9.7;
   logic clk_core = 0;
@@ -354,6 +364,7 @@ module swa_tb;
 
   string test_name = "sustained";
   longint watchdog_ns = 400_000;
+  int window_cycles = WindowCycles;
   int expect_lost[4] = '{0, 0, 0, 0};
   logic [3:0] expect_overflow = 0;
   bit quiet = 0;
@@ -1013,10 +1024,74 @@ module swa_tb;
     note($sformatf("cam_reset: rst_cam%0d_n low for one cycle, next frame %0d cycles after the release", n, ResetReady));
   endtask
 
+  realtime core_edge = 0;
+
+  always @(posedge clk_core)
+    core_edge = $realtime;
+
+  function automatic real lag_of(realtime moment);
+    real since = moment - core_edge;
+    return since - core_period * $floor(since / core_period);
+  endfunction
+
+  function automatic string right(string text, int width);
+    while (text.len() < width)
+      text = {" ", text};
+    return text;
+  endfunction
+
+  // stream 0 disabled, then enabled again in a lead-in that is skipped, and a capture reset delay core cycles
+  // after the camera edge that writes the next frame's first word
+  task automatic reset_after_write(int delay, output real lag);
+    realtime written;
+    int guard = 0;
+
+    while (!camera_idle(0))
+      cycles(1);
+    ctrl[0] = 1'b0;
+    u_ahb.write(RegCtrl, ctrl);
+    camera_enable(0, 0);
+
+    // The lead-in starts well after the disable. A frame that starts before the capture side sees the
+    // disable would be stored and then dropped, which counts in LOST.
+    cycles(40);
+    camera_frame(0, LateLeadIn, LateLeadIn, 0);
+    while (!(u_cam0.frame_words() == LateLeadIn && camera_to_eof(0) <= LateEnable))
+      cycles(1);
+    ctrl[0] = 1'b1;
+    u_ahb.write(RegCtrl, ctrl);
+    camera_enable(0, 1);
+    while (!camera_idle(0))
+      @(posedge clk_cam0);
+
+    // the word goes on the port at the next edge, is registered at the one after and written at the third
+    do begin
+      @(posedge clk_cam0);
+      #0.5;
+      written = $realtime - 0.5 + 3 * CameraPeriod;
+      guard++;
+    end while ((lag_of(written) < WindowLag - WindowTolerance || lag_of(written) > WindowLag + WindowTolerance)
+               && guard < WindowSearch);
+    check(guard < WindowSearch, $sformatf("cam_reset: no camera edge %0.1f ns after a core edge in %0d cycles",
+                                          WindowLag, WindowSearch));
+    camera_frame(0, WindowWords, WindowWords, 0);
+    camera_frame(0, 300, 100, MinBlank);
+    repeat (3) @(posedge clk_cam0);
+    lag = lag_of($realtime);
+    #(WindowDelay + delay * core_period);
+    u_cam0.reset_now(2);
+  endtask
+
   // each capture reset alone, in mid-traffic, while the SSD reads that stream
   task automatic test_cam_reset();
     int lines[4] = '{3, 3, 3, 3};
     logic [31:0] value;
+    int lost;
+    int records;
+    int frame;
+    real lag;
+    bit indexed;
+    bit passed;
 
     watchdog_ns = 450_000;
     configure();
@@ -1079,7 +1154,28 @@ module swa_tb;
       reset_before_frame(3);
     join
 
+    // the frame counts although the reset comes soon after its first word is written
+    u_ahb.read(RegStream, value);
+    lost = int'(value[15:0]);
+    records = u_ssd.records[0];
+    frame = streams[0].frame + 1;
+    reset_after_write(window_cycles, lag);
+    expect_lost[0]++;
+
     drain(150);
+    u_ahb.read(RegStream, value);
+    lost = int'(value[15:0]) - lost;
+    indexed = u_ssd.records[0] > records;
+    passed = lost == 1 && indexed && u_ssd.record_frame[0] == 30'(frame);
+    $display("window %-6s %6s %-6s %-6s %5s %5s %6s %6s  %s", "case", "lag_ns", "reset", "first", "lost", "seen",
+             "frame", "seen", "result");
+    $display("window %-6s %6.3f %-6s %-6s %s %s %s %s  %s", "start", lag, $sformatf("%0d", window_cycles), "-",
+             right("1", 5), right($sformatf("%0d", lost), 5), right($sformatf("%0d", frame), 6),
+             right(indexed ? $sformatf("%0d", u_ssd.record_frame[0]) : "none", 6), passed ? "pass" : "fail");
+    check(passed, $sformatf("cam_reset: reset %0d core cycles after the write of a frame's first word on stream 0, lag %0.3f ns: LOST moved by %0d and the last index record of the stream is %s, expected 1 and frame %0d",
+                            window_cycles, lag, lost,
+                            indexed ? $sformatf("of frame %0d", u_ssd.record_frame[0]) : "not new", frame));
+
     final_checks(lines);
     for (int n = 0; n < 4; n++)
       check(streams[n].lost == expect_lost[n], $sformatf("cam_reset: model lost %0d frames on stream %0d, the run planned %0d",
@@ -1929,21 +2025,20 @@ module swa_tb;
     watchdog_ns = 100_000;
     configure();
 
-    // in the wait's last cycle the word counts, even when a capture reset clears it in the next
+    // in the wait's last cycle and in the flush's first cycle the word counts, also when a capture reset
+    // clears it in the next cycle
     late_trial(FlushStart - 1, 1, 1);
-
-    // in the flush's first cycle it counts only if the flush takes it before a capture reset clears it
-    late_trial(FlushStart, 1, 0);
+    late_trial(FlushStart, 1, 1);
     late_trial(FlushStart, 0, 1);
 
-    // the next frame stored takes the number after those of the two counted words
+    // the next frame stored takes the number after those of the three counted words
     camera_frame(0, LeadIn, LeadIn, 0);
     camera_frame(0, 300, 100, 0);
     enable_streams(4'b0001);
     drain(50);
     final_checks(lines);
-    check(streams[0].blocks == 1 && streams[0].lost == 2,
-          $sformatf("late_word: model closed %0d blocks and lost %0d frames on stream 0, the run planned 1 and 2",
+    check(streams[0].blocks == 1 && streams[0].lost == 3,
+          $sformatf("late_word: model closed %0d blocks and lost %0d frames on stream 0, the run planned 1 and 3",
                     streams[0].blocks, streams[0].lost));
   endtask
 
@@ -1964,6 +2059,7 @@ module swa_tb;
     logic [31:0] seed;
     setup();
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("window_cycles=%d", window_cycles));
     seed = $urandom();
     camera_seed(seed);
     default_config();
diff --git a/tb/swa_tb_ssd.sv b/tb/swa_tb_ssd.sv
index 957c72d..aec42c8 100644
--- a/tb/swa_tb_ssd.sv
+++ b/tb/swa_tb_ssd.sv
@@ -89,6 +89,10 @@ module swa_tb_ssd (
   int posted_sequence[4] = '{-1, -1, -1, -1};
   int data_commands = 0;
 
+  // frame number of each stream's last index record, as software reads it
+  logic [29:0] record_frame[4] = '{0, 0, 0, 0};
+  int records[4] = '{0, 0, 0, 0};
+
   // figures and counts
   longint cycle = 0;
   longint last_beat_cycle = -10;
@@ -446,6 +450,8 @@ module swa_tb_ssd (
     end
     command.records++;
     stream = int'(record[63:62]);
+    record_frame[stream] = record[125:96];
+    records[stream]++;
     if (streams[stream].retiring.size() == 0) begin
       fail($sformatf("ssd: index record 0x%032h for stream %0d, which has no block left to retire", record, stream));
       return;
diff --git a/tests/swa_stream_tb.sv b/tests/swa_stream_tb.sv
index f79779f..95daaad 100644
--- a/tests/swa_stream_tb.sv
+++ b/tests/swa_stream_tb.sv
@@ -30,6 +30,31 @@ module swa_stream_tb;
   localparam int ReleaseLast = 56;
   localparam int ReleaseWords = 300;
 
+  // Capture reset window run: the frame's first word is written on a camera edge that lags the last core edge
+  // by one of WindowLags, and rst_cam_n falls WindowDelay plus 0 to WindowCycles core periods after that edge.
+  // The lags stay WindowTolerance clear of the core edges, so the count of core edges between the write and
+  // the reset is exact.
+  localparam int WindowCycles = 8;
+  localparam real WindowLags[4] = '{0.6, 3.0, 5.4, 7.8};
+  localparam real WindowTolerance = 0.3;
+  localparam real WindowDelay = 0.3;
+  localparam int WindowWords = 40;
+  localparam int WindowStored = 8;
+
+  // flush cases of the same run: the stop and resume of late_word, with the reset after edge
+  // disable + FlushReset + k, in the wait's last cycle for k = 0 and in flush cycle k after that
+  localparam int FlushResume = 16;
+  localparam int FlushReset = 17;
+  localparam int FlushCycles = 5;
+  localparam int FlushWords = 240;
+
+  // Pair cases of the same run: a whole-block frame, then at once a frame of WindowWords, with rst_cam_n low
+  // 0 to PairCycles core periods after the second frame's first word is written. The first frame counts as
+  // lost unless its block is announced within PairDecide core cycles of the reset. The second frame's eof
+  // comes at least 35 camera cycles after the reset, so the stored frame after it starts past that point.
+  localparam int PairCycles = 3;
+  localparam int PairDecide = 32;
+
   class read_request;
     bit slot;
     int first;
@@ -374,6 +399,7 @@ module swa_stream_tb;
   bit fields_set = 0;
   swa_block taken[$];
   int blocks_seen = 0;
+  logic [31:0] frame_seen = 0;
 
   // read port: the router's side, with two credits
   read_request to_send[$];
@@ -452,6 +478,7 @@ module swa_stream_tb;
       // block announcement
       case (blk_state)
         BlockWait: if (blk_valid) begin
+          frame_seen = blk_frame;
           if (model.announced.size() == 0) begin
             fail($sformatf("block announced (slot %0d lba 0x%0h bytes %0d) that the model has not closed", blk_slot,
                            blk_lba, blk_bytes));
@@ -1048,9 +1075,11 @@ module swa_stream_tb;
     check(model.lost == 1, $sformatf("the model lost %0d frames, the run plans one", model.lost));
   endtask
 
-  // stream disable in a frame and between frames, enable in a frame, and late words after a flush
+  // stream disable in a frame and between frames, enable in a frame, late words after a flush, and a capture
+  // reset between frames after the last of them
   task automatic test_flush();
     int lost;
+    int lost_before;
     longint frames;
 
     drain_on = 1;
@@ -1097,20 +1126,33 @@ module swa_stream_tb;
     wait_blocks(4);
     drain_all();
 
-    // late words: in the wait's last cycle, counted although a capture reset follows; in the flush's first
-    // cycle, counted only without the reset; and after the flush, never counted
+    // late words: in the wait's last cycle and in the flush's first cycle, counted with or without a capture
+    // reset after them; after the flush, never counted
     lost = model.lost;
     frames = model.frame;
     late_word(15, 1, 1);
-    late_word(16, 1, 0);
+    late_word(16, 1, 1);
     late_word(16, 0, 1);
     late_word(200, 0, 0);
+
+    // The start of the last late word's frame reached the core side while the stream was idle. A capture reset
+    // between frames then finds no stored word and no frame being stored, so that frame stays uncounted.
+    lost_before = int'(sts_lost_frames);
+    @(posedge clk_cam);
+    capture_reset(2);
+    add_frame(8, 8, 0);
+    blank_left = 8;
+    wait_camera();
+    cycles(20);
+    check(int'(sts_lost_frames) == lost_before,
+          $sformatf("capture reset between frames after a late word: LOST moved by %0d, expected 0",
+                    int'(sts_lost_frames) - lost_before));
     add_frame(300, 30, MinBlank);
     wait_blocks(5);
     drain_all();
     final_checks();
-    check(model.lost == lost + 2 && model.frame == frames + 3,
-          $sformatf("the model lost %0d frames and numbered %0d in the late-word trials, the run plans 2 and 3",
+    check(model.lost == lost + 3 && model.frame == frames + 4,
+          $sformatf("the model lost %0d frames and numbered %0d in the late-word trials, the run plans 3 and 4",
                     model.lost - lost, model.frame - frames));
   endtask
 
@@ -1235,6 +1277,244 @@ module swa_stream_tb;
     final_checks();
   endtask
 
+  // capture reset window
+
+  realtime core_edge = 0;
+  int window_cases = 0;
+  int window_failed = 0;
+
+  always @(posedge clk_core)
+    core_edge = $realtime;
+
+  function automatic real lag_of(realtime moment);
+    real since = moment - core_edge;
+    return since - core_period * $floor(since / core_period);
+  endfunction
+
+  function automatic string right(string text, int width);
+    while (text.len() < width)
+      text = {" ", text};
+    return text;
+  endfunction
+
+  // The scoreboard reports a wrong frame number at the announcement. The block and the model then take the
+  // partition's number, so that the held block is not reported in every cycle and the next case is judged
+  // on its own.
+  task automatic window_announced(int seen);
+    int guard = 0;
+    while (blocks_seen == seen && guard < 4000) begin
+      @(posedge clk_core);
+      #0.1;
+      guard++;
+    end
+    if (blocks_seen > seen && shown != null && shown.frame != frame_seen) begin
+      shown.frame = frame_seen;
+      model.frame = frame_seen + 1;
+    end
+  endtask
+
+  task automatic window_row(string place, real lag, string when, string first, int lost_before, int lost_expected,
+                            logic [31:0] expected, int seen);
+    int lost_delta = int'(sts_lost_frames) - lost_before;
+    bit announced = blocks_seen > seen;
+    bit passed = announced && lost_delta == lost_expected && frame_seen == expected;
+
+    window_cases++;
+    $display("window %-6s %6.3f %-6s %-6s %s %s %s %s  %s", place, lag, when, first,
+             right($sformatf("%0d", lost_expected), 5), right($sformatf("%0d", lost_delta), 5),
+             right($sformatf("%0d", expected), 6), right(announced ? $sformatf("%0d", frame_seen) : "none", 6),
+             passed ? "pass" : "fail");
+    if (passed)
+      return;
+    window_failed++;
+    fail($sformatf("cam_reset_window: %s case, lag %0.3f ns, reset %s: LOST moved by %0d and the next frame is %s, expected %0d and %0d",
+                   place, lag, when, lost_delta, announced ? $sformatf("%0d", frame_seen) : "not announced",
+                   lost_expected, expected));
+    model.lost = int'(sts_lost_frames);
+  endtask
+
+  // rst_cam_n falls delay core cycles after the camera edge that writes the frame's first word
+  task automatic window_start(real lag, int delay);
+    int lost;
+    int seen;
+    logic [31:0] expected;
+    realtime written;
+    real measured;
+    int guard = 0;
+
+    wait_camera();
+    lost = int'(sts_lost_frames);
+    expected = model.frame + 1;
+    seen = blocks_seen;
+
+    // the word goes on the port at the next edge, is registered at the one after and written at the third
+    do begin
+      @(posedge clk_cam);
+      #0.5;
+      written = $realtime - 0.5 + 3 * CameraPeriod;
+      guard++;
+    end while ((lag_of(written) < lag - WindowTolerance || lag_of(written) > lag + WindowTolerance) && guard < 100);
+    check(guard < 100, $sformatf("cam_reset_window: no camera edge %0.1f ns after a core edge in 100 cycles", lag));
+    add_frame(WindowWords, WindowWords, 0);
+    add_frame(WindowStored, WindowStored, MinBlank);
+    repeat (3) @(posedge clk_cam);
+    measured = lag_of($realtime);
+
+    #(WindowDelay + delay * core_period);
+    rst_cam_n = 1'b0;
+    cam_reset_hold = 2;
+    while (cam_reset_hold > 0)
+      @(posedge clk_cam);
+
+    window_announced(seen);
+    wait_camera();
+    window_row("start", measured, $sformatf("%0d", delay), "-", lost, 1, expected, seen);
+  endtask
+
+  // late_word's disable with the camera clock stopped, and a capture reset in flush cycle flush_cycle, or in
+  // the wait's last cycle for 0, or none for -1
+  task automatic window_flush(int flush_cycle);
+    int lost;
+    int seen;
+    logic [31:0] expected;
+    longint disabled;
+    real measured;
+
+    wait_camera();
+    lost = int'(sts_lost_frames);
+    expected = model.frame + 1;
+    seen = blocks_seen;
+
+    stop_after_first = 1;
+    add_frame(FlushWords, 40, 0);
+    add_frame(WindowStored, WindowStored, MinBlank);
+    while (!cam_hold)
+      cycles(1);
+
+    // the first word is in the capture side's input register only
+    model.current = null;
+    model.in_frame = 0;
+    model.line_count = 0;
+    words_stored--;
+    cam_enabled = 0;
+    armed = 0;
+    @(posedge clk_core);
+    #1.0;
+    cfg_enable = 1'b0;
+    settle = Settle;
+    disabled = cycle;
+    wait_cycle(disabled + FlushResume);
+    cam_hold = 0;
+    @(posedge clk_cam);
+    measured = lag_of($realtime);
+    if (flush_cycle >= 0) begin
+      wait_cycle(disabled + FlushReset + flush_cycle);
+      capture_reset(2);
+    end
+
+    // the word written after the disable belongs to a frame that is counted once
+    model.lost++;
+    model.frame++;
+
+    // enabled again in the rest of the frame, which is skipped
+    while (!streaming(80))
+      cycles(4);
+    enable(1'b1);
+    window_announced(seen);
+    wait_camera();
+    window_row("flush", measured, flush_cycle < 0 ? "none" : $sformatf("%0d", flush_cycle), "-", lost, 1,
+               expected, seen);
+  endtask
+
+  // A whole-block frame is followed at once by a frame whose first word is written delay core cycles before
+  // rst_cam_n falls. The first frame's block closes with its eof, so its announcement shows that every word
+  // of that frame had left the packer before the reset.
+  task automatic window_pair(real lag, int delay, output bit stored);
+    int lost;
+    int seen;
+    int lines;
+    logic [31:0] expected;
+    realtime written;
+    real measured;
+    longint reset_cycle;
+    int guard = 0;
+
+    drain_all();
+    lost = int'(sts_lost_frames);
+    lines = model.lines;
+    expected = model.frame + 2;
+    seen = blocks_seen;
+
+    do begin
+      @(posedge clk_cam);
+      #0.5;
+      written = $realtime - 0.5 + (3 + BlockWords) * CameraPeriod;
+      guard++;
+    end while ((lag_of(written) < lag - WindowTolerance || lag_of(written) > lag + WindowTolerance) && guard < 100);
+    check(guard < 100, $sformatf("cam_reset_window: no camera edge %0.1f ns after a core edge in 100 cycles", lag));
+    add_frame(BlockWords, 512, 0);
+    add_frame(WindowWords, WindowWords, 0);
+    add_frame(WindowStored, WindowStored, MinBlank);
+    repeat (3 + BlockWords) @(posedge clk_cam);
+    measured = lag_of($realtime);
+
+    #(WindowDelay + delay * core_period);
+    rst_cam_n = 1'b0;
+    reset_cycle = cycle;
+    cam_reset_hold = 2;
+    while (cam_reset_hold > 0)
+      @(posedge clk_cam);
+
+    // first frame lost: its block leaves the model, which also takes back its slot, LBA and line count
+    wait_cycle(reset_cycle + PairDecide);
+    stored = blocks_seen > seen;
+    if (!stored) begin
+      check(model.announced.size() == 1 && model.announced[0].frame == expected - 2 && model.announced[0].full(),
+            "bench: the model holds no whole block of the first frame of a pair case");
+      void'(model.announced.pop_back());
+      void'(model.retiring.pop_back());
+      void'(model.unreleased.pop_back());
+      model.blocks--;
+      model.lost++;
+      model.lines = lines;
+    end
+
+    seen = blocks_seen;
+    window_announced(seen);
+    wait_camera();
+    window_row("pair", measured, $sformatf("%0d", delay), stored ? "stored" : "lost", lost, stored ? 1 : 2, expected,
+               seen);
+  endtask
+
+  task automatic test_cam_reset_window();
+    watchdog_ns = 3_000_000;
+    drain_on = 1;
+    start_stream(48'h0000_0004_0000, 3);
+    $display("window %-6s %6s %-6s %-6s %5s %5s %6s %6s  %s", "case", "lag_ns", "reset", "first", "lost", "seen",
+             "frame", "seen", "result");
+    for (int i = 0; i < $size(WindowLags); i++)
+      for (int delay = 0; delay <= WindowCycles; delay++)
+        window_start(WindowLags[i], delay);
+    for (int flush_cycle = -1; flush_cycle <= FlushCycles; flush_cycle++)
+      window_flush(flush_cycle);
+
+    // a later reset cannot find words of the first frame that an earlier one missed
+    for (int i = 0; i < $size(WindowLags); i++) begin
+      bit stored_earlier = 0;
+      for (int delay = 0; delay <= PairCycles; delay++) begin
+        bit stored;
+        window_pair(WindowLags[i], delay, stored);
+        check(stored || !stored_earlier,
+              $sformatf("cam_reset_window: pair case, lag %0.1f ns: the first frame is stored with an earlier reset but lost with the reset at %0d",
+                        WindowLags[i], delay));
+        stored_earlier = stored_earlier || stored;
+      end
+    end
+    drain_all();
+    final_checks();
+    $display("window: %0d of %0d cases failed", window_failed, window_cases);
+  endtask
+
   task automatic read_filling(int order);
     while (!(model.current != null && model.current.order == order && model.current.words.size() >= FillingWords))
       cycles(4);
@@ -1242,11 +1522,17 @@ module swa_stream_tb;
   endtask
 
   // watchdog
+  longint watchdog_ns = 2_000_000;
+
   initial begin
-    #2_000_000;
-    fail($sformatf("watchdog: run %s still going after 2 ms", test_name));
-    $display("BENCH FAIL");
-    $finish;
+    forever begin
+      #1000;
+      if ($realtime > watchdog_ns) begin
+        fail($sformatf("watchdog: run %s still going after %0d ms", test_name, watchdog_ns / 1_000_000));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
   end
 
   initial begin
@@ -1271,6 +1557,7 @@ module swa_stream_tb;
       "release": test_release();
       "flush": test_flush();
       "reads": test_reads();
+      "cam_reset_window": test_cam_reset_window();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
