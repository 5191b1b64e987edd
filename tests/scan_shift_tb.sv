`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int Width = 8;
  parameter int Shifts = 1100;

  // every clock port shifts at 40 ns
  logic clk = 0;
  logic [Width-1:0] scan_in = 'x;
  wire  [Width-1:0] scan_out;
  logic pattern [Width][Shifts];
  int length [Width];
  int errors = 0;

  always #20 clk = ~clk;

`ifdef SCAN_TOP
  swa_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_cam0   (clk),
    .rst_cam0_n (1'b1),
    .clk_cam1   (clk),
    .rst_cam1_n (1'b1),
    .clk_cam2   (clk),
    .rst_cam2_n (1'b1),
    .clk_cam3   (clk),
    .rst_cam3_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  swa_stream dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_cam    (clk),
    .rst_cam_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Every flop starts unknown, the resets stay released and scan_in is unknown until the pattern
  // starts, so a chain's output turns known exactly when the first bit of the pattern reaches it.
  // That count of edges is the chain's length.
  initial begin
    logic [31:0] state [Width];
    for (int c = 0; c < Width; c++) begin
      state[c] = 32'h9E37_79B9 ^ (32'(c) * 32'h85EB_CA6B);
      length[c] = -1;
    end

    for (int k = 0; k < Shifts; k++) begin
      @(negedge clk);
      for (int c = 0; c < Width; c++) begin
        if (length[c] < 0 && scan_out[c] !== 1'bx && scan_out[c] !== 1'bz)
          length[c] = k;
        if (length[c] >= 0 && scan_out[c] !== pattern[c][k - length[c]]) begin
          errors++;
          if (errors <= 20)
            $display("ERROR chain %0d: bit %0d came out as %b, %b went in", c, k - length[c], scan_out[c],
                     pattern[c][k - length[c]]);
        end
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    for (int c = 0; c < Width; c++) begin
      if (length[c] < 0) begin
        errors++;
        $display("ERROR chain %0d: nothing known came out after %0d shifts", c, Shifts);
      end else begin
        $display("chain %0d length %0d, %0d bits compared", c, length[c], Shifts - length[c]);
      end
    end
    if (errors == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
