module swa_stream #(
  parameter int RETBUF_DEPTH = 8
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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
