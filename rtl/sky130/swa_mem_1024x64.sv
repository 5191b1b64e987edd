module swa_mem_1024x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [1:0]  select_n;
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;
  logic        read_pending;
  logic        read_bank;
  logic [63:0] read_word;
  logic [63:0] held_word;

  // bank select
  assign select_n[0] = !(en && !addr[9]);
  assign select_n[1] = !(en && addr[9]);

  // bank 0, words 0 to 511
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0_low (
    .clk0   (clk),
    .csb0   (select_n[0]),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata[31:0]),
    .dout0  (bank0_dout[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0_high (
    .clk0   (clk),
    .csb0   (select_n[0]),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata[63:32]),
    .dout0  (bank0_dout[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // bank 1, words 512 to 1023
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1_low (
    .clk0   (clk),
    .csb0   (select_n[1]),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata[31:0]),
    .dout0  (bank1_dout[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1_high (
    .clk0   (clk),
    .csb0   (select_n[1]),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata[63:32]),
    .dout0  (bank1_dout[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macros drive dout0 only from the falling edge after a read until just past the next
  // rising edge. read_pending and read_bank pass the word through at that edge and held_word
  // keeps it after, so rdata has one cycle of latency and holds the last read word like the IHP
  // macro.
  always_ff @(posedge clk) begin
    read_pending <= en && !we;
    read_bank <= addr[9];
  end

  assign read_word = read_bank ? bank1_dout : bank0_dout;

  always_ff @(posedge clk) begin
    if (read_pending)
      held_word <= read_word;
  end

  assign rdata = read_pending ? read_word : held_word;

endmodule
