module swa_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (meta)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (meta),
    .Q       (q)
  );

endmodule
