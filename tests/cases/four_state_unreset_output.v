// swa_top whose cpl_ready comes from a flop with its reset tied off, as synthesis leaves a register
// without a reset; every other output is tied
module swa_top (clk_core, rst_core_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
  ahb_hready, ahb_hreadyout, ahb_hrdata, ahb_hresp, clk_cam0, rst_cam0_n, cam0_data, cam0_valid, cam0_eol,
  cam0_eof, clk_cam1, rst_cam1_n, cam1_data, cam1_valid, cam1_eol, cam1_eof, clk_cam2, rst_cam2_n, cam2_data,
  cam2_valid, cam2_eol, cam2_eof, clk_cam3, rst_cam3_n, cam3_data, cam3_valid, cam3_eol, cam3_eof,
  fetch_req_valid, fetch_req_ready, fetch_req_addr, fetch_req_beats, fetch_req_tag, fetch_rsp_valid,
  fetch_rsp_data, fetch_rsp_tag, fetch_rsp_last, fetch_rsp_error, cpl_valid, cpl_ready, cpl_addr, cpl_data,
  db_valid, db_cq, db_value, scan_en, test_mode, scan_in, scan_out);
  input clk_core, rst_core_n, ahb_hsel, ahb_hwrite, ahb_hready;
  input [15:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  output ahb_hreadyout, ahb_hresp;
  output [31:0] ahb_hrdata;
  input clk_cam0, rst_cam0_n, cam0_valid, cam0_eol, cam0_eof;
  input clk_cam1, rst_cam1_n, cam1_valid, cam1_eol, cam1_eof;
  input clk_cam2, rst_cam2_n, cam2_valid, cam2_eol, cam2_eof;
  input clk_cam3, rst_cam3_n, cam3_valid, cam3_eol, cam3_eof;
  input [31:0] cam0_data, cam1_data, cam2_data, cam3_data;
  input fetch_req_valid;
  input [17:4] fetch_req_addr;
  input [5:0] fetch_req_beats;
  input [7:0] fetch_req_tag;
  output fetch_req_ready, fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error;
  output [127:0] fetch_rsp_data;
  output [7:0] fetch_rsp_tag;
  input cpl_valid;
  input [17:4] cpl_addr;
  input [127:0] cpl_data;
  output cpl_ready;
  output db_valid, db_cq;
  output [15:0] db_value;
  input scan_en, test_mode;
  input [47:0] scan_in;
  output [47:0] scan_out;
  wire one, zero, ready_q;
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_dfrbpq_1 u_ready (.CLK(clk_core), .RESET_B(one), .D(ready_q), .Q(ready_q));
  assign cpl_ready = ready_q;
  assign ahb_hreadyout = one;
  assign ahb_hresp = zero;
  assign ahb_hrdata = {32{zero}};
  assign fetch_req_ready = zero;
  assign fetch_rsp_valid = zero;
  assign fetch_rsp_last = zero;
  assign fetch_rsp_error = zero;
  assign fetch_rsp_data = {128{zero}};
  assign fetch_rsp_tag = {8{zero}};
  assign db_valid = zero;
  assign db_cq = zero;
  assign db_value = {16{zero}};
  assign scan_out = {48{zero}};
endmodule
