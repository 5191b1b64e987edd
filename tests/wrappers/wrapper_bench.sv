`timescale 1ns / 1ps

module wrapper_bench;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #5 clk = !clk;

  string directory;

  initial begin
    if (!$value$plusargs("trace=%s", directory))
      $fatal(1, "missing +trace=<directory>");
  end

  // memories
  logic        mem1024_en;
  logic        mem1024_we;
  logic [9:0]  mem1024_addr;
  logic [63:0] mem1024_wdata;
  logic [63:0] mem1024_rdata;
  logic        mem1024_done;

  logic        mem512_en;
  logic        mem512_we;
  logic [8:0]  mem512_addr;
  logic [63:0] mem512_wdata;
  logic [63:0] mem512_rdata;
  logic        mem512_done;

  logic        mem256_en;
  logic        mem256_we;
  logic [7:0]  mem256_addr;
  logic [63:0] mem256_wdata;
  logic [63:0] mem256_rdata;
  logic        mem256_done;

  swa_mem_1024x64 u_mem1024 (
    .clk   (clk),
    .en    (mem1024_en),
    .we    (mem1024_we),
    .addr  (mem1024_addr),
    .wdata (mem1024_wdata),
    .rdata (mem1024_rdata)
  );

  memory_driver #(.ADDR_WIDTH(10), .NAME("swa_mem_1024x64"), .CYCLES(CYCLES), .SEED(1)) u_mem1024_driver (
    .clk   (clk),
    .rdata (mem1024_rdata),
    .en    (mem1024_en),
    .we    (mem1024_we),
    .addr  (mem1024_addr),
    .wdata (mem1024_wdata),
    .done  (mem1024_done)
  );

  swa_mem_512x64 u_mem512 (
    .clk   (clk),
    .en    (mem512_en),
    .we    (mem512_we),
    .addr  (mem512_addr),
    .wdata (mem512_wdata),
    .rdata (mem512_rdata)
  );

  memory_driver #(.ADDR_WIDTH(9), .NAME("swa_mem_512x64"), .CYCLES(CYCLES), .SEED(2)) u_mem512_driver (
    .clk   (clk),
    .rdata (mem512_rdata),
    .en    (mem512_en),
    .we    (mem512_we),
    .addr  (mem512_addr),
    .wdata (mem512_wdata),
    .done  (mem512_done)
  );

  swa_mem_256x64 u_mem256 (
    .clk   (clk),
    .en    (mem256_en),
    .we    (mem256_we),
    .addr  (mem256_addr),
    .wdata (mem256_wdata),
    .rdata (mem256_rdata)
  );

  memory_driver #(.ADDR_WIDTH(8), .NAME("swa_mem_256x64"), .CYCLES(CYCLES), .SEED(3)) u_mem256_driver (
    .clk   (clk),
    .rdata (mem256_rdata),
    .en    (mem256_en),
    .we    (mem256_we),
    .addr  (mem256_addr),
    .wdata (mem256_wdata),
    .done  (mem256_done)
  );

  // clock gate
  // Enables change 1 to 4 ns after either clock edge, so both the open and the closed latch
  // phase see changes.
  logic gate_en = 1'b0;
  logic gate_test_en = 1'b0;
  logic gclk;
  int   gate_file;
  int   gate_seed = 11;

  swa_clkgate u_clkgate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test_en),
    .gclk    (gclk)
  );

  initial begin
    #0;
    gate_file = $fopen({directory, "/swa_clkgate.trace"}, "w");
    if (gate_file == 0)
      $fatal(1, "cannot open the clock gate trace");
    repeat (2 * CYCLES) begin
      @(clk);
      #($dist_uniform(gate_seed, 1, 4));
      if ($dist_uniform(gate_seed, 0, 2) == 0)
        gate_en = $dist_uniform(gate_seed, 0, 1);
      if ($dist_uniform(gate_seed, 0, 7) == 0)
        gate_test_en = $dist_uniform(gate_seed, 0, 1);
    end
  end

  // gclk edges are counted as well as sampled, so that a glitch shows in the trace
  int gclk_edges = 0;

  always @(posedge gclk)
    gclk_edges++;

  // synchronizer
  // d and rst_n change 1 to 4 ns after a clock edge, never on one, so both kits resolve every
  // change in the same cycle.
  logic sync_rst_n = 1'b0;
  logic sync_d = 1'b0;
  logic sync_q;
  int   sync_file;
  int   sync_seed = 12;

  swa_sync u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  initial begin
    #0;
    sync_file = $fopen({directory, "/swa_sync.trace"}, "w");
    if (sync_file == 0)
      $fatal(1, "cannot open the synchronizer trace");
    repeat (2 * CYCLES) begin
      @(clk);
      #($dist_uniform(sync_seed, 1, 4));
      if ($dist_uniform(sync_seed, 0, 2) == 0)
        sync_d = $dist_uniform(sync_seed, 0, 1);
      if (!sync_rst_n || $dist_uniform(sync_seed, 0, 99) == 0)
        sync_rst_n = $dist_uniform(sync_seed, 0, 3) != 0;
    end
  end

  // sampling
  // Inputs and clock edges fall on whole nanoseconds, so both traces are sampled half-way
  // between them and a line is written whenever a sampled value has changed.
  string gate_line;
  string gate_last = "";
  string sync_line;
  string sync_last = "";

  initial begin
    #0.5;
    forever begin
      gate_line = $sformatf("%b %b %b %0d", gate_en, gate_test_en, gclk, gclk_edges);
      if (gate_file != 0 && gate_line != gate_last)
        $fdisplay(gate_file, "%0t %s", $realtime, gate_line);
      gate_last = gate_line;
      sync_line = $sformatf("%b %b %b", sync_rst_n, sync_d, sync_q);
      if (sync_file != 0 && sync_line != sync_last)
        $fdisplay(sync_file, "%0t %s", $realtime, sync_line);
      sync_last = sync_line;
      #1;
    end
  end

  // finish
  initial begin
    wait (mem1024_done && mem512_done && mem256_done);
    #100;
    $fdisplay(gate_file, "end");
    $fclose(gate_file);
    gate_file = 0;
    $fdisplay(sync_file, "end");
    $fclose(sync_file);
    sync_file = 0;
    $display("wrapper_bench finished at %0t", $time);
    $finish;
  end

endmodule
