module swa_clkctl (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_rst_n,

  // gated branches
  output logic [3:0] stream_clk,
  output logic       cmd_clk,
  output logic [3:0] stream_on,
  output logic       cmd_on,

  // partition status
  input  logic [3:0] sts_active,
  input  logic [3:0] sts_overflow,
  input  logic [3:0] sts_busy,
  input  logic [3:0] blk_valid,
  output logic [3:0] active,
  output logic [3:0] overflow,
  output logic [3:0] busy,

  // activity of the other units
  input  logic [3:0] router_stream_busy,
  input  logic       router_cmd_busy,
  input  logic [3:0] cfg_wake,
  input  logic [3:0] stream_blocks,
  input  logic       cmd_units_busy,
  input  logic       flush_pending
);

  // core reset synchronizer, bypassed in test mode
  logic rst_sync_n;

  swa_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_core_n : rst_sync_n;

  // wake synchronizers
  for (genvar p = 0; p < 4; p++) begin : g_sync
    swa_sync u_active_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (sts_active[p]),
      .q     (active[p])
    );

    swa_sync u_overflow_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (sts_overflow[p]),
      .q     (overflow[p])
    );
  end

  // partition status registers
  logic [3:0] blk_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy     <= '0;
      blk_seen <= '0;
    end else begin
      busy     <= sts_busy;
      blk_seen <= blk_valid;
    end
  end

  // branch activity, partitions first, then u_cmd, u_cpl and u_index
  logic [4:0] branch_busy;

  assign branch_busy[3:0] = busy | active | router_stream_busy | cfg_wake | stream_blocks;
  assign branch_busy[4]   = router_cmd_busy | cmd_units_busy | (|blk_seen) | flush_pending;

  // idle counters and enables
  // The enable register only copies en_next, which is decided a cycle earlier, so the register can sit
  // beside its gate on the balanced tree with only a short wire between them.
  logic [4:0] en;
  logic [4:0] on;

  for (genvar b = 0; b < 5; b++) begin : g_branch
    logic [4:0] idle_count;
    logic       en_next;
    logic       en_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        idle_count <= '0;
        en_next    <= 1'b1;
      end else begin
        if (branch_busy[b]) begin
          idle_count <= '0;
        end else if (!idle_count[4]) begin
          idle_count <= idle_count + 5'd1;
        end
        en_next <= ~idle_count[4];
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        en_q <= 1'b1;
      end else begin
        en_q <= en_next;
      end
    end

    // A branch counts as on while it will keep its clock for at least ten more edges with no further
    // activity, which covers a completion entry's two row writes.
    assign en[b] = en_q;
    assign on[b] = en_next & ~idle_count[4] & ~idle_count[3];
  end

  assign stream_on = on[3:0];
  assign cmd_on    = on[4];

  // root gates
  logic test_en;

  assign test_en = test_mode | scan_en;

  for (genvar p = 0; p < 4; p++) begin : g_stream_gate
    swa_clkgate u_gate (
      .clk     (clk),
      .en      (en[p]),
      .test_en (test_en),
      .gclk    (stream_clk[p])
    );
  end

  swa_clkgate u_cmd_gate (
    .clk     (clk),
    .en      (en[4]),
    .test_en (test_en),
    .gclk    (cmd_clk)
  );

endmodule
