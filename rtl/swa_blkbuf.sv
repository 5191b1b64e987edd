module swa_blkbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [8:0]   write_beat,
  input  logic [127:0] write_data,
  output logic         write_grant,

  input  logic         read_valid,
  input  logic         read_urgent,
  input  logic         read_slot,
  input  logic [8:0]   read_beat,
  output logic         read_grant,
  output logic         beat_valid,
  output logic [127:0] beat_data,

  input  logic [1:0]   limit_open,
  input  logic [1:0]   limit_close,
  input  logic [1:0]   limit_free,
  input  logic [9:0]   limit_beats
);

  logic [1:0][9:0] limit;
  logic            mem_en;
  logic [9:0]      mem_addr;
  logic [127:0]    mem_rdata;
  logic            beyond;
  logic            issue_valid;
  logic            issue_zero;
  logic            read_zero;
  logic [127:0]    read_word;

  // writes go first unless a running burst would run dry
  assign read_grant  = read_valid && (read_urgent || !write_valid);
  assign write_grant = write_valid && !read_grant;
  assign mem_en      = read_grant || write_valid;
  assign mem_addr    = read_grant ? {read_slot, read_beat} : {write_slot, write_beat};

  // valid beats per slot: 0 when free, 512 while filling, the block's beats once closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (limit_free[s])
          limit[s] <= '0;
        else if (limit_close[s])
          limit[s] <= limit_beats;
        else if (limit_open[s])
          limit[s] <= 10'd512;
      end
    end
  end

  assign beyond = ({1'b0, read_beat} >= limit[read_slot]);

  swa_mem_1024x64 u_mem0 (
    .clk   (clk),
    .en    (mem_en),
    .we    (write_grant),
    .addr  (mem_addr),
    .wdata (write_data[63:0]),
    .rdata (mem_rdata[63:0])
  );

  swa_mem_1024x64 u_mem1 (
    .clk   (clk),
    .en    (mem_en),
    .we    (write_grant),
    .addr  (mem_addr),
    .wdata (write_data[127:64]),
    .rdata (mem_rdata[127:64])
  );

  // the macro output needs most of the period, so it goes straight into these flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else
      read_word <= mem_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_zero  <= 1'b0;
      beat_valid  <= 1'b0;
      read_zero   <= 1'b0;
    end else begin
      issue_valid <= read_grant;
      issue_zero  <= beyond;
      beat_valid  <= issue_valid;
      read_zero   <= issue_zero;
    end
  end

  assign beat_data = read_zero ? '0 : read_word;

endmodule
