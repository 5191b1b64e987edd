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

endmodule
