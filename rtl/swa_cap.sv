module swa_cap (
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic [31:0] cam_data,
  input  logic        cam_valid,
  input  logic        cam_eol,
  input  logic        cam_eof,
  input  logic        enable,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [33:0] fifo_word,
  output logic        sts_active,
  output logic        sts_overflow
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        eol_q;
  logic        eof_q;
  logic        enabled;
  logic        armed;
  logic        accept;
  logic [4:0]  active_count;

  // input registers
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      eol_q   <= 1'b0;
      eof_q   <= 1'b0;
    end else begin
      data_q  <= cam_data;
      valid_q <= cam_valid;
      eol_q   <= cam_eol;
      eof_q   <= cam_eof;
    end
  end

  swa_sync u_enable_sync (
    .clk   (clk_cam),
    .rst_n (rst_cam_n),
    .d     (enable),
    .q     (enabled)
  );

  // the word with eof that arms capture is itself discarded
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n)
      armed <= 1'b0;
    else if (!enabled)
      armed <= 1'b0;
    else if (valid_q && eof_q)
      armed <= 1'b1;
  end

  assign accept     = valid_q && armed && enabled;
  assign fifo_write = accept && !fifo_full;
  assign fifo_word  = {eof_q, eol_q, data_q};

  // status
  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      sts_overflow <= 1'b0;
      sts_active   <= 1'b0;
      active_count <= '0;
    end else begin
      if (accept && fifo_full)
        sts_overflow <= 1'b1;
      if (valid_q)
        active_count <= '1;
      else if (active_count != '0)
        active_count <= active_count - 5'd1;
      sts_active <= valid_q || (active_count != '0);
    end
  end

endmodule
