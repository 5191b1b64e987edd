module swa_top (
  // clock, reset and AHB-Lite
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // cameras
  input  logic         clk_cam0,
  input  logic         rst_cam0_n,
  input  logic [31:0]  cam0_data,
  input  logic         cam0_valid,
  input  logic         cam0_eol,
  input  logic         cam0_eof,
  input  logic         clk_cam1,
  input  logic         rst_cam1_n,
  input  logic [31:0]  cam1_data,
  input  logic         cam1_valid,
  input  logic         cam1_eol,
  input  logic         cam1_eof,
  input  logic         clk_cam2,
  input  logic         rst_cam2_n,
  input  logic [31:0]  cam2_data,
  input  logic         cam2_valid,
  input  logic         cam2_eol,
  input  logic         cam2_eof,
  input  logic         clk_cam3,
  input  logic         rst_cam3_n,
  input  logic [31:0]  cam3_data,
  input  logic         cam3_valid,
  input  logic         cam3_eol,
  input  logic         cam3_eof,

  // fetch
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [17:4]  fetch_req_addr,
  input  logic [5:0]   fetch_req_beats,
  input  logic [7:0]   fetch_req_tag,
  output logic         fetch_rsp_valid,
  output logic [127:0] fetch_rsp_data,
  output logic [7:0]   fetch_rsp_tag,
  output logic         fetch_rsp_last,
  output logic         fetch_rsp_error,

  // completion
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [17:4]  cpl_addr,
  input  logic [127:0] cpl_data,

  // doorbells
  output logic         db_valid,
  output logic         db_cq,
  output logic [15:0]  db_value,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // clocks and resets
  logic       core_rst_n;
  logic [3:0] stream_clk;
  logic       cmd_clk;
  logic [3:0] stream_on;
  logic       cmd_on;

  // configuration
  logic [3:0]       cfg_enable;
  logic             cfg_run;
  logic [63:18]     cfg_window;
  logic [31:0]      cfg_nsid;
  logic [3:0][47:0] cfg_lba_base;
  logic [3:0][23:0] cfg_lba_blocks;
  logic [47:0]      cfg_idx_base;
  logic [23:0]      cfg_idx_blocks;
  logic             flush_toggle;
  logic             flush_pending;
  logic [3:0]       cfg_wake;

  // partition status
  logic [3:0]       sts_active;
  logic [3:0]       sts_overflow;
  logic [3:0]       sts_busy;
  logic [3:0][15:0] sts_lost_frames;
  logic [3:0][15:0] sts_lines;
  logic [3:0]       active;
  logic [3:0]       overflow;
  logic [3:0]       busy;

  // block announcements and slot release
  logic [3:0]       blk_valid;
  logic [3:0]       blk_ready;
  logic [3:0]       blk_slot;
  logic [3:0][47:0] blk_lba;
  logic [3:0][31:0] blk_frame;
  logic [3:0]       blk_last;
  logic [3:0][13:0] blk_bytes;
  logic [3:0][31:0] blk_crc;
  logic [3:0]       rel_valid;
  logic [3:0]       rel_slot;

  // partition read ports
  logic [3:0]        rd_req_valid;
  logic [3:0]        rd_req_ready;
  logic              rd_req_slot;
  logic [8:0]        rd_req_beat;
  logic [5:0]        rd_req_beats;
  logic [3:0]        rd_ready;
  logic [3:0]        rd_valid;
  logic [3:0][127:0] rd_data;
  logic [3:0]        rd_last;

  // top buffer reads
  logic         sq_rd_valid;
  logic         idx_rd_valid;
  logic [7:0]   int_rd_beat;
  logic [4:0]   int_rd_count;
  logic         sq_beat_valid;
  logic [127:0] sq_beat_data;
  logic         sq_beat_last;
  logic         idx_beat_valid;
  logic [127:0] idx_beat_data;
  logic         idx_beat_last;

  // CQ writes and doorbells
  logic        cq_wr_valid;
  logic [7:0]  cq_wr_row;
  logic [63:0] cq_wr_data;
  logic        cq_open;
  logic        cq_armed;
  logic        sq_db_valid;
  logic [5:0]  sq_db_tail;
  logic        cq_db_valid;
  logic [6:0]  cq_db_head;

  // tags, records and index halves
  logic [15:0] tag_free;
  logic        tag_issue;
  logic [3:0]  tag_issue_tag;
  logic        tag_issue_index;
  logic [1:0]  tag_issue_stream;
  logic        tag_issue_slot;
  logic [4:0]  tags_in_flight;
  logic [1:0]  info_stream;
  logic        info_slot;
  logic [47:0] info_lba;
  logic [31:0] info_frame;
  logic        info_last;
  logic [13:0] info_bytes;
  logic [31:0] info_crc;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic         idx_cmd_valid;
  logic         idx_cmd_half;
  logic [47:0]  idx_cmd_lba;
  logic         idx_cmd_ready;
  logic         idx_done_valid;
  logic         idx_done_half;
  logic         idx_half_closed;

  // activity and counters
  logic [3:0]       router_stream_busy;
  logic             router_cmd_busy;
  logic             cmd_busy;
  logic             cpl_busy;
  logic             index_busy;
  logic [3:0]       stream_blocks;
  logic [3:0]       stream_pending;
  logic [3:0][31:0] retired;
  logic [7:0]       errors_status;
  logic [7:0]       errors_unknown_tag;
  logic [7:0]       errors_cpl_addr;

  // stream partitions
  swa_stream u_stream0 (
    .cam_data        (cam0_data),
    .cam_valid       (cam0_valid),
    .cam_eol         (cam0_eol),
    .cam_eof         (cam0_eof),
    .clk_cam         (clk_cam0),
    .rst_cam_n       (rst_cam0_n),
    .cfg_enable      (cfg_enable[0]),
    .cfg_lba_base    (cfg_lba_base[0]),
    .cfg_lba_blocks  (cfg_lba_blocks[0]),
    .sts_active      (sts_active[0]),
    .sts_overflow    (sts_overflow[0]),
    .sts_busy        (sts_busy[0]),
    .sts_lost_frames (sts_lost_frames[0]),
    .sts_lines       (sts_lines[0]),
    .clk_core        (stream_clk[0]),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0]),
    .blk_valid       (blk_valid[0]),
    .blk_ready       (blk_ready[0]),
    .blk_slot        (blk_slot[0]),
    .blk_lba         (blk_lba[0]),
    .blk_frame       (blk_frame[0]),
    .blk_last        (blk_last[0]),
    .blk_bytes       (blk_bytes[0]),
    .blk_crc         (blk_crc[0]),
    .rel_valid       (rel_valid[0]),
    .rel_slot        (rel_slot[0]),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_ready    (rd_req_ready[0]),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_last         (rd_last[0])
  );

  swa_stream u_stream1 (
    .cam_data        (cam1_data),
    .cam_valid       (cam1_valid),
    .cam_eol         (cam1_eol),
    .cam_eof         (cam1_eof),
    .clk_cam         (clk_cam1),
    .rst_cam_n       (rst_cam1_n),
    .cfg_enable      (cfg_enable[1]),
    .cfg_lba_base    (cfg_lba_base[1]),
    .cfg_lba_blocks  (cfg_lba_blocks[1]),
    .sts_active      (sts_active[1]),
    .sts_overflow    (sts_overflow[1]),
    .sts_busy        (sts_busy[1]),
    .sts_lost_frames (sts_lost_frames[1]),
    .sts_lines       (sts_lines[1]),
    .clk_core        (stream_clk[1]),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10]),
    .blk_valid       (blk_valid[1]),
    .blk_ready       (blk_ready[1]),
    .blk_slot        (blk_slot[1]),
    .blk_lba         (blk_lba[1]),
    .blk_frame       (blk_frame[1]),
    .blk_last        (blk_last[1]),
    .blk_bytes       (blk_bytes[1]),
    .blk_crc         (blk_crc[1]),
    .rel_valid       (rel_valid[1]),
    .rel_slot        (rel_slot[1]),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_ready    (rd_req_ready[1]),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_last         (rd_last[1])
  );

  swa_stream u_stream2 (
    .cam_data        (cam2_data),
    .cam_valid       (cam2_valid),
    .cam_eol         (cam2_eol),
    .cam_eof         (cam2_eof),
    .clk_cam         (clk_cam2),
    .rst_cam_n       (rst_cam2_n),
    .cfg_enable      (cfg_enable[2]),
    .cfg_lba_base    (cfg_lba_base[2]),
    .cfg_lba_blocks  (cfg_lba_blocks[2]),
    .sts_active      (sts_active[2]),
    .sts_overflow    (sts_overflow[2]),
    .sts_busy        (sts_busy[2]),
    .sts_lost_frames (sts_lost_frames[2]),
    .sts_lines       (sts_lines[2]),
    .clk_core        (stream_clk[2]),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20]),
    .blk_valid       (blk_valid[2]),
    .blk_ready       (blk_ready[2]),
    .blk_slot        (blk_slot[2]),
    .blk_lba         (blk_lba[2]),
    .blk_frame       (blk_frame[2]),
    .blk_last        (blk_last[2]),
    .blk_bytes       (blk_bytes[2]),
    .blk_crc         (blk_crc[2]),
    .rel_valid       (rel_valid[2]),
    .rel_slot        (rel_slot[2]),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_ready    (rd_req_ready[2]),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_last         (rd_last[2])
  );

  swa_stream u_stream3 (
    .cam_data        (cam3_data),
    .cam_valid       (cam3_valid),
    .cam_eol         (cam3_eol),
    .cam_eof         (cam3_eof),
    .clk_cam         (clk_cam3),
    .rst_cam_n       (rst_cam3_n),
    .cfg_enable      (cfg_enable[3]),
    .cfg_lba_base    (cfg_lba_base[3]),
    .cfg_lba_blocks  (cfg_lba_blocks[3]),
    .sts_active      (sts_active[3]),
    .sts_overflow    (sts_overflow[3]),
    .sts_busy        (sts_busy[3]),
    .sts_lost_frames (sts_lost_frames[3]),
    .sts_lines       (sts_lines[3]),
    .clk_core        (stream_clk[3]),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30]),
    .blk_valid       (blk_valid[3]),
    .blk_ready       (blk_ready[3]),
    .blk_slot        (blk_slot[3]),
    .blk_lba         (blk_lba[3]),
    .blk_frame       (blk_frame[3]),
    .blk_last        (blk_last[3]),
    .blk_bytes       (blk_bytes[3]),
    .blk_crc         (blk_crc[3]),
    .rel_valid       (rel_valid[3]),
    .rel_slot        (rel_slot[3]),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_ready    (rd_req_ready[3]),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_last         (rd_last[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[47:40] = '0;

  // clock control
  swa_clkctl u_clkctl (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_rst_n         (core_rst_n),
    .stream_clk         (stream_clk),
    .cmd_clk            (cmd_clk),
    .stream_on          (stream_on),
    .cmd_on             (cmd_on),
    .sts_active         (sts_active),
    .sts_overflow       (sts_overflow),
    .sts_busy           (sts_busy),
    .blk_valid          (blk_valid),
    .active             (active),
    .overflow           (overflow),
    .busy               (busy),
    .router_stream_busy (router_stream_busy),
    .router_cmd_busy    (router_cmd_busy),
    .cfg_wake           (cfg_wake),
    .stream_blocks      (stream_blocks | stream_pending),
    .cmd_units_busy     (cmd_busy | cpl_busy | index_busy),
    .flush_pending      (flush_pending)
  );

  // AHB-Lite slave and registers
  swa_ahb u_ahb (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hrdata             (ahb_hrdata),
    .hresp              (ahb_hresp),
    .cfg_enable         (cfg_enable),
    .cfg_run            (cfg_run),
    .cfg_window         (cfg_window),
    .cfg_nsid           (cfg_nsid),
    .cfg_lba_base       (cfg_lba_base),
    .cfg_lba_blocks     (cfg_lba_blocks),
    .cfg_idx_base       (cfg_idx_base),
    .cfg_idx_blocks     (cfg_idx_blocks),
    .flush_toggle       (flush_toggle),
    .cfg_wake           (cfg_wake),
    .cq_ready           (cq_open),
    .overflow           (overflow),
    .active             (active),
    .tags_in_flight     (tags_in_flight),
    .stream_holds       (busy | stream_blocks | stream_pending),
    .index_holds        (rec_valid | idx_half_closed | flush_pending),
    .lost_frames        (sts_lost_frames),
    .lines              (sts_lines),
    .retired            (retired),
    .errors_status      (errors_status),
    .errors_unknown_tag (errors_unknown_tag),
    .errors_cpl_addr    (errors_cpl_addr)
  );

  // fetch, completion and doorbell ports
  swa_router u_router (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_req_beats    (rd_req_beats),
    .rd_ready        (rd_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .sq_rd_valid     (sq_rd_valid),
    .idx_rd_valid    (idx_rd_valid),
    .int_rd_beat     (int_rd_beat),
    .int_rd_count    (int_rd_count),
    .sq_beat_valid   (sq_beat_valid),
    .sq_beat_data    (sq_beat_data),
    .sq_beat_last    (sq_beat_last),
    .idx_beat_valid  (idx_beat_valid),
    .idx_beat_data   (idx_beat_data),
    .idx_beat_last   (idx_beat_last),
    .cq_wr_valid     (cq_wr_valid),
    .cq_wr_row       (cq_wr_row),
    .cq_wr_data      (cq_wr_data),
    .cq_open         (cq_open),
    .cq_armed        (cq_armed),
    .sq_db_valid     (sq_db_valid),
    .sq_db_tail      (sq_db_tail),
    .cq_db_valid     (cq_db_valid),
    .cq_db_head      (cq_db_head),
    .stream_on       (stream_on),
    .cmd_on          (cmd_on),
    .stream_busy     (router_stream_busy),
    .cmd_busy        (router_cmd_busy),
    .cpl_addr_errors (errors_cpl_addr)
  );

  // command builder
  swa_cmd u_cmd (
    .clk              (cmd_clk),
    .rst_n            (core_rst_n),
    .cfg_run          (cfg_run),
    .cfg_window       (cfg_window),
    .cfg_nsid         (cfg_nsid),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_slot         (blk_slot),
    .blk_lba          (blk_lba),
    .blk_frame        (blk_frame),
    .blk_last         (blk_last),
    .blk_bytes        (blk_bytes),
    .blk_crc          (blk_crc),
    .idx_cmd_valid    (idx_cmd_valid),
    .idx_cmd_half     (idx_cmd_half),
    .idx_cmd_lba      (idx_cmd_lba),
    .idx_cmd_ready    (idx_cmd_ready),
    .tag_free         (tag_free),
    .tag_issue        (tag_issue),
    .tag_issue_tag    (tag_issue_tag),
    .tag_issue_index  (tag_issue_index),
    .tag_issue_stream (tag_issue_stream),
    .tag_issue_slot   (tag_issue_slot),
    .info_stream      (info_stream),
    .info_slot        (info_slot),
    .info_lba         (info_lba),
    .info_frame       (info_frame),
    .info_last        (info_last),
    .info_bytes       (info_bytes),
    .info_crc         (info_crc),
    .rd_valid         (sq_rd_valid),
    .rd_beat          (int_rd_beat),
    .rd_count         (int_rd_count),
    .beat_valid       (sq_beat_valid),
    .beat_data        (sq_beat_data),
    .beat_last        (sq_beat_last),
    .db_valid         (sq_db_valid),
    .db_tail          (sq_db_tail),
    .stream_pending   (stream_pending),
    .busy             (cmd_busy)
  );

  // completion handler
  swa_cpl u_cpl (
    .clk                (cmd_clk),
    .rst_n              (core_rst_n),
    .cfg_run            (cfg_run),
    .cq_wr_valid        (cq_wr_valid),
    .cq_wr_row          (cq_wr_row),
    .cq_wr_data         (cq_wr_data),
    .cq_open            (cq_open),
    .cq_armed           (cq_armed),
    .tag_free           (tag_free),
    .tag_issue          (tag_issue),
    .tag_issue_tag      (tag_issue_tag),
    .tag_issue_index    (tag_issue_index),
    .tag_issue_stream   (tag_issue_stream),
    .tag_issue_slot     (tag_issue_slot),
    .tags_in_flight     (tags_in_flight),
    .info_stream        (info_stream),
    .info_slot          (info_slot),
    .info_lba           (info_lba),
    .info_frame         (info_frame),
    .info_last          (info_last),
    .info_bytes         (info_bytes),
    .info_crc           (info_crc),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_ready          (rec_ready),
    .idx_done_valid     (idx_done_valid),
    .idx_done_half      (idx_done_half),
    .rel_valid          (rel_valid),
    .rel_slot           (rel_slot),
    .db_valid           (cq_db_valid),
    .db_head            (cq_db_head),
    .retired            (retired),
    .errors_status      (errors_status),
    .errors_unknown_tag (errors_unknown_tag),
    .stream_blocks      (stream_blocks),
    .busy               (cpl_busy)
  );

  // index writer
  swa_index u_index (
    .clk            (cmd_clk),
    .rst_n          (core_rst_n),
    .cfg_idx_base   (cfg_idx_base),
    .cfg_idx_blocks (cfg_idx_blocks),
    .flush_toggle   (flush_toggle),
    .flush_pending  (flush_pending),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .cmd_valid      (idx_cmd_valid),
    .cmd_half       (idx_cmd_half),
    .cmd_lba        (idx_cmd_lba),
    .cmd_ready      (idx_cmd_ready),
    .done_valid     (idx_done_valid),
    .done_half      (idx_done_half),
    .rd_valid       (idx_rd_valid),
    .rd_beat        (int_rd_beat),
    .rd_count       (int_rd_count),
    .beat_valid     (idx_beat_valid),
    .beat_data      (idx_beat_data),
    .beat_last      (idx_beat_last),
    .half_closed    (idx_half_closed),
    .busy           (index_busy)
  );

endmodule
