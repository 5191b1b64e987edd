module swa_stream #(
  parameter int RETBUF_DEPTH = 9
) (
  // capture
  input  logic [31:0]  cam_data,
  input  logic         cam_valid,
  input  logic         cam_eol,
  input  logic         cam_eof,
  input  logic         clk_cam,
  input  logic         rst_cam_n,

  // configuration and status
  input  logic         cfg_enable,
  input  logic [47:0]  cfg_lba_base,
  input  logic [23:0]  cfg_lba_blocks,
  output logic         sts_active,
  output logic         sts_overflow,
  output logic         sts_busy,
  output logic [15:0]  sts_lost_frames,
  output logic [15:0]  sts_lines,

  // clock, reset and test
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // block interface to u_cmd
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_slot,
  output logic [47:0]  blk_lba,
  output logic [31:0]  blk_frame,
  output logic         blk_last,
  output logic [13:0]  blk_bytes,
  output logic [31:0]  blk_crc,

  // slot release from u_cpl
  input  logic         rel_valid,
  input  logic         rel_slot,

  // read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic         rd_req_slot,
  input  logic [8:0]   rd_req_beat,
  input  logic [5:0]   rd_req_beats,
  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_last
);

  logic         reset_both_n;
  logic         cam_reset_sync_n;
  logic         cam_run_sync;
  logic         cam_run;
  logic         live_reset_sync_n;
  logic         live_reset_n;
  logic         cam_live;
  logic         test_en;
  logic         keep_reset_sync_n;
  logic         keep_reset_n;

  logic         cam_enable;
  logic         cam_enabled;
  logic         cam_storing;
  logic         fifo_full;
  logic         fifo_write;
  logic [34:0]  fifo_word;
  logic [2:0]   fifo_pop;
  logic [2:0]   fifo_out_count;
  logic [3:0][34:0] fifo_out_word;
  logic         fifo_pop_end;
  logic         fifo_holding;
  logic [5:0]   fifo_level;

  logic         pack_run;
  logic         pack_discard;
  logic         pack_clear;
  logic         pack_abort;
  logic         pack_holding;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [2:0]   beat_words;
  logic         beat_eof;
  logic [2:0]   beat_lines;
  logic         beat_ready;

  logic         crc_valid;
  logic         crc_start;
  logic [2:0]   crc_words;
  logic         crc_busy;
  logic [31:0]  crc_value;

  logic         write_valid;
  logic         write_slot;
  logic [8:0]   write_beat;
  logic [127:0] write_data;
  logic         write_grant;
  logic [1:0]   limit_open;
  logic [1:0]   limit_close;
  logic [1:0]   limit_free;
  logic [9:0]   limit_beats;

  logic         read_valid;
  logic         read_urgent;
  logic         read_slot;
  logic [8:0]   read_beat;
  logic         read_grant;
  logic         read_beat_valid;
  logic [127:0] read_beat_data;

  logic         segment_busy;
  logic         retbuf_busy;

  // resets
  // The capture reset clears no register that core logic or the write pointer reads. It reaches the capture
  // side as run, synchronous to clk_cam, and the core side as cam_live, synchronous to clk_core. The FIFO is
  // cleared by the core reset alone, on both sides.
  assign reset_both_n = rst_cam_n & rst_core_n;
  assign test_en      = test_mode | scan_en;

  swa_sync u_cam_reset_sync (
    .clk   (clk_cam),
    .rst_n (rst_cam_n),
    .d     (1'b1),
    .q     (cam_reset_sync_n)
  );

  // the frame position survives a core reset, so this synchronizer has no reset of its own
  swa_sync u_cam_run_sync (
    .clk   (clk_cam),
    .rst_n (1'b1),
    .d     (cam_reset_sync_n),
    .q     (cam_run_sync)
  );

  // cleared also while clk_core is gated, so that the core side sees every capture reset once it runs
  swa_sync u_live_reset_sync (
    .clk   (clk_core),
    .rst_n (reset_both_n),
    .d     (1'b1),
    .q     (live_reset_sync_n)
  );

  swa_sync u_keep_reset_sync (
    .clk   (clk_cam),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (keep_reset_sync_n)
  );

  assign cam_run      = test_mode ? rst_cam_n : cam_run_sync;
  assign live_reset_n = test_mode ? rst_core_n : live_reset_sync_n;
  assign keep_reset_n = test_mode ? rst_core_n : keep_reset_sync_n;

  swa_sync u_cam_live_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (live_reset_n),
    .q     (cam_live)
  );

  swa_sync u_storing_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cam_enabled),
    .q     (cam_storing)
  );

  // capture
  swa_cap u_cap (
    .clk_cam      (clk_cam),
    .rst_n        (keep_reset_n),
    .run          (cam_run),
    .cam_data     (cam_data),
    .cam_valid    (cam_valid),
    .cam_eol      (cam_eol),
    .cam_eof      (cam_eof),
    .enable       (cam_enable),
    .fifo_full    (fifo_full),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .enabled      (cam_enabled),
    .sts_active   (sts_active),
    .sts_overflow (sts_overflow)
  );

  swa_cdc_fifo u_fifo (
    .clk_cam    (clk_cam),
    .rst_cam_n  (keep_reset_n),
    .write      (fifo_write),
    .write_word (fifo_word),
    .full       (fifo_full),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pop        (fifo_pop),
    .out_count  (fifo_out_count),
    .out_word   (fifo_out_word),
    .holding    (fifo_holding),
    .level      (fifo_level),
    .test_en    (test_en)
  );

  // blocks
  swa_packer u_packer (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .run        (pack_run),
    .discard    (pack_discard),
    .clear      (pack_clear),
    .word_count (fifo_out_count),
    .word       (fifo_out_word),
    .pop        (fifo_pop),
    .pop_end    (fifo_pop_end),
    .abort      (pack_abort),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_words (beat_words),
    .beat_eof   (beat_eof),
    .beat_lines (beat_lines),
    .beat_ready (beat_ready),
    .holding    (pack_holding)
  );

  swa_segment u_segment (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .rst_live_n      (live_reset_n),
    .cfg_enable      (cfg_enable),
    .cfg_lba_base    (cfg_lba_base),
    .cfg_lba_blocks  (cfg_lba_blocks),
    .sts_lost_frames (sts_lost_frames),
    .sts_lines       (sts_lines),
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
    .cam_live        (cam_live),
    .cam_storing     (cam_storing),
    .fifo_holding    (fifo_holding),
    .fifo_end        (fifo_pop_end),
    .cam_enable      (cam_enable),
    .pack_run        (pack_run),
    .pack_discard    (pack_discard),
    .pack_clear      (pack_clear),
    .pack_abort      (pack_abort),
    .pack_pop        (fifo_pop != 3'd0),
    .pack_holding    (pack_holding),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_words      (beat_words),
    .beat_eof        (beat_eof),
    .beat_lines      (beat_lines),
    .beat_ready      (beat_ready),
    .crc_valid       (crc_valid),
    .crc_start       (crc_start),
    .crc_words       (crc_words),
    .crc_busy        (crc_busy),
    .crc_value       (crc_value),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .limit_open      (limit_open),
    .limit_close     (limit_close),
    .limit_free      (limit_free),
    .limit_beats     (limit_beats),
    .busy            (segment_busy)
  );

  swa_crc32 u_crc (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (crc_valid),
    .start (crc_start),
    .data  (write_data),
    .words (crc_words),
    .busy  (crc_busy),
    .crc   (crc_value)
  );

  // buffer and read port
  swa_blkbuf u_blkbuf (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_beat   (write_beat),
    .write_data   (write_data),
    .write_grant  (write_grant),
    .read_valid   (read_valid),
    .read_urgent  (read_urgent),
    .read_slot    (read_slot),
    .read_beat    (read_beat),
    .read_grant   (read_grant),
    .beat_valid   (read_beat_valid),
    .beat_data    (read_beat_data),
    .limit_open   (limit_open),
    .limit_close  (limit_close),
    .limit_free   (limit_free),
    .limit_beats  (limit_beats)
  );

  swa_retbuf #(
    .DEPTH (RETBUF_DEPTH)
  ) u_retbuf (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_en        (test_en),
    .fifo_level     (fifo_level),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_slot  (rd_req_slot),
    .rd_req_beat  (rd_req_beat),
    .rd_req_beats (rd_req_beats),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .read_valid   (read_valid),
    .read_urgent  (read_urgent),
    .read_slot    (read_slot),
    .read_beat    (read_beat),
    .read_grant   (read_grant),
    .beat_valid   (read_beat_valid),
    .beat_data    (read_beat_data),
    .busy         (retbuf_busy)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      sts_busy <= 1'b0;
    else
      sts_busy <= segment_busy || retbuf_busy;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
