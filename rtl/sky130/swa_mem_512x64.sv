module swa_mem_512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] read_word;
  logic        read_pending;
  logic [63:0] held_word;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (read_word[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (read_word[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macros drive dout0 only from the falling edge after a read until just past the next
  // rising edge. read_pending passes the word through at that edge and held_word keeps it after,
  // so rdata has one cycle of latency and holds the last read word like the IHP macro.
  always_ff @(posedge clk) begin
    read_pending <= en && !we;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      held_word <= read_word;
  end

  assign rdata = read_pending ? read_word : held_word;

endmodule
