diff --git a/rtl/swa_cap.sv b/rtl/swa_cap.sv
index c7c9378..a0410f8 100644
--- a/rtl/swa_cap.sv
+++ b/rtl/swa_cap.sv
@@ -10,6 +10,7 @@ module swa_cap (
   input  logic        fifo_full,
   output logic        fifo_write,
   output logic [34:0] fifo_word,
+  output logic        first_write,
   output logic        sts_active,
   output logic        sts_overflow
 );
@@ -66,6 +67,9 @@ module swa_cap (
   assign fifo_write   = data_write || marker_write;
   assign fifo_word    = {marker_write, eof_q, eol_q, data_q};
 
+  // frame start written
+  assign first_write = data_write && !storing;
+
   // After an overflow the rest of the frame is dropped and one marker follows its stored words. No frame
   // starts until enable has been seen low, so capture resumes only after the core side has finished the drop.
   // A marker still waiting for room when enable falls is not written, since the core side drops that frame.
diff --git a/rtl/swa_segment.sv b/rtl/swa_segment.sv
index 1fb8cfe..e8f8535 100644
--- a/rtl/swa_segment.sv
+++ b/rtl/swa_segment.sv
@@ -21,6 +21,7 @@ module swa_segment (
   input  logic         rel_slot,
 
   input  logic         cam_live,
+  input  logic         cam_started,
   input  logic         fifo_holding,
   output logic         cam_enable,
   output logic         pack_run,
@@ -80,6 +81,11 @@ module swa_segment (
   logic        flush_now;
   logic        flush_done;
   logic        lost_pending;
+  logic        started_seen;
+  logic        start_unseen;
+  logic        frame_lost;
+  logic        reset_open;
+  logic        second_lost;
 
   logic        slot;
   logic [1:0]  slot_held;
@@ -178,6 +184,41 @@ module swa_segment (
   assign pack_clear   = flush_now;
 
   // lost frames
+  // At the end of a flush, a frame start that no first beat has taken up belongs to words that a capture
+  // reset cleared before they reached the packer. Starts seen while idle belong to words discarded uncounted.
+  assign start_unseen = cam_started != started_seen;
+  assign frame_lost   = lost_pending || start_unseen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      started_seen <= 1'b0;
+    else if ((accept && !frame_open) || flush_done || (mode == IDLE))
+      started_seen <= cam_started;
+  end
+
+  // A capture reset that finds a frame open can also clear the first words of the next frame, which then
+  // shows as an unseen start at flush_done. That frame is counted two cycles after flush_done, once frame_next
+  // has caught up with the first count. Disable and overflow drops count one frame at most.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      reset_open <= 1'b0;
+    else if ((mode == RUN) && cam_fell)
+      reset_open <= 1'b1;
+    else if (flush_now)
+      reset_open <= reset_open && frame_open;
+    else if (flush_done)
+      reset_open <= reset_open && start_unseen;
+    else if (mode == IDLE)
+      reset_open <= 1'b0;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      second_lost <= 1'b0;
+    else
+      second_lost <= reset_open && (mode == IDLE);
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_pending    <= 1'b0;
@@ -186,10 +227,12 @@ module swa_segment (
       lost_pending <= frame_open || pack_holding || fifo_holding;
     end else if (flush_done) begin
       lost_pending <= 1'b0;
-      if (lost_pending)
+      if (frame_lost)
         sts_lost_frames <= sts_lost_frames + 16'd1;
     end else if ((mode == FLUSH) && pack_pop) begin
       lost_pending <= 1'b1;
+    end else if (second_lost) begin
+      sts_lost_frames <= sts_lost_frames + 16'd1;
     end
   end
 
@@ -302,7 +345,7 @@ module swa_segment (
           frame <= frame_next;
       end
 
-      if (flush_done && lost_pending)
+      if ((flush_done && frame_lost) || second_lost)
         frame <= frame_next;
     end
   end
diff --git a/rtl/swa_stream.sv b/rtl/swa_stream.sv
index 6b02e6a..33413e6 100644
--- a/rtl/swa_stream.sv
+++ b/rtl/swa_stream.sv
@@ -62,6 +62,12 @@ module swa_stream #(
   logic         frame_reset_n;
   logic         cam_live;
   logic         test_en;
+  logic         keep_reset_sync_n;
+  logic         keep_reset_n;
+
+  logic         first_write;
+  logic         start_toggle;
+  logic         start_toggle_core;
 
   logic         cam_enable;
   logic         fifo_full;
@@ -139,9 +145,18 @@ module swa_stream #(
     .q     (frame_reset_sync_n)
   );
 
+  // the core reset alone in the capture domain, for the frame starts below
+  swa_sync u_keep_reset_sync (
+    .clk   (clk_cam),
+    .rst_n (rst_core_n),
+    .d     (1'b1),
+    .q     (keep_reset_sync_n)
+  );
+
   assign cam_reset_n   = test_mode ? rst_cam_n : cam_reset_sync_n;
   assign fifo_reset_n  = test_mode ? rst_core_n : fifo_reset_sync_n;
   assign frame_reset_n = test_mode ? rst_cam_n : frame_reset_sync_n;
+  assign keep_reset_n  = test_mode ? rst_core_n : keep_reset_sync_n;
 
   // the FIFO reset also asserts asynchronously, so the core logic sees it only through this synchronizer
   swa_sync u_cam_live_sync (
@@ -164,10 +179,28 @@ module swa_stream #(
     .fifo_full    (fifo_full),
     .fifo_write   (fifo_write),
     .fifo_word    (fifo_word),
+    .first_write  (first_write),
     .sts_active   (sts_active),
     .sts_overflow (sts_overflow)
   );
 
+  // frame starts
+  // The toggle flips when a frame's first word is written and is not cleared by the capture reset, so the
+  // core side still learns of a frame whose words that reset cleared before their pointer had crossed.
+  always_ff @(posedge clk_cam or negedge keep_reset_n) begin
+    if (!keep_reset_n)
+      start_toggle <= 1'b0;
+    else if (first_write)
+      start_toggle <= !start_toggle;
+  end
+
+  swa_sync u_start_sync (
+    .clk   (clk_core),
+    .rst_n (rst_core_n),
+    .d     (start_toggle),
+    .q     (start_toggle_core)
+  );
+
   swa_cdc_fifo u_fifo (
     .clk_cam    (clk_cam),
     .rst_cam_n  (cam_reset_n),
@@ -224,6 +257,7 @@ module swa_stream #(
     .rel_valid       (rel_valid),
     .rel_slot        (rel_slot),
     .cam_live        (cam_live),
+    .cam_started     (start_toggle_core),
     .fifo_holding    (fifo_holding),
     .cam_enable      (cam_enable),
     .pack_run        (pack_run),
