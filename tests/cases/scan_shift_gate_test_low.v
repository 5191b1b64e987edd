// A partition of eight two-flop chains in which chain 3 is clocked through a clock gate whose test
// pin is tied low, as synthesis leaves an inferred gate, so that chain never sees a shift edge.
module swa_stream (clk_core, clk_cam, rst_core_n, rst_cam_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core, clk_cam, rst_core_n, rst_cam_n, scan_en, test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire zero, gated_clk;
  wire [7:0] middle;
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(zero), .SCE(zero), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 u_first_0 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(scan_in[0]), .SCE(scan_en), .Q(middle[0]));
  sg13g2_sdfrbpq_1 u_last_0 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(middle[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_first_1 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(scan_in[1]), .SCE(scan_en), .Q(middle[1]));
  sg13g2_sdfrbpq_1 u_last_1 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(middle[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 u_first_2 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(scan_in[2]), .SCE(scan_en), .Q(middle[2]));
  sg13g2_sdfrbpq_1 u_last_2 (.CLK(clk_cam), .RESET_B(rst_cam_n), .D(zero), .SCD(middle[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 u_first_3 (.CLK(gated_clk), .RESET_B(rst_core_n), .D(zero), .SCD(scan_in[3]), .SCE(scan_en), .Q(middle[3]));
  sg13g2_sdfrbpq_1 u_last_3 (.CLK(gated_clk), .RESET_B(rst_core_n), .D(zero), .SCD(middle[3]), .SCE(scan_en), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 u_first_4 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(scan_in[4]), .SCE(scan_en), .Q(middle[4]));
  sg13g2_sdfrbpq_1 u_last_4 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(middle[4]), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 u_first_5 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(scan_in[5]), .SCE(scan_en), .Q(middle[5]));
  sg13g2_sdfrbpq_1 u_last_5 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(middle[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 u_first_6 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(scan_in[6]), .SCE(scan_en), .Q(middle[6]));
  sg13g2_sdfrbpq_1 u_last_6 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(middle[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 u_first_7 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(scan_in[7]), .SCE(scan_en), .Q(middle[7]));
  sg13g2_sdfrbpq_1 u_last_7 (.CLK(clk_core), .RESET_B(rst_core_n), .D(zero), .SCD(middle[7]), .SCE(scan_en), .Q(scan_out[7]));
endmodule
