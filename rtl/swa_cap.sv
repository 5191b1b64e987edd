module swa_cap (
  input  logic        clk_cam,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] cam_data,
  input  logic        cam_valid,
  input  logic        cam_eol,
  input  logic        cam_eof,
  input  logic        enable,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [34:0] fifo_word,
  output logic        enabled,
  output logic        sts_active,
  output logic        sts_overflow
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        eol_q;
  logic        eof_q;
  logic        frame_start;
  logic        storing;
  logic        abort_due;
  logic        abort_hold;
  logic        stored;
  logic        overflow;
  logic        data_write;
  logic        marker_write;
  logic [4:0]  active_count;

  // input registers
  always_ff @(posedge clk_cam) begin
    data_q  <= cam_data;
    valid_q <= cam_valid;
    eol_q   <= cam_eol;
    eof_q   <= cam_eof;
  end

  // Frame position. It survives a core reset and is cleared by the capture reset only through run, which
  // changes on clk_cam edges, so the write pointer never sees a reset arrive between edges.
  always_ff @(posedge clk_cam) begin
    if (!run)
      frame_start <= 1'b0;
    else if (valid_q)
      frame_start <= eof_q;
  end

  swa_sync u_enable_sync (
    .clk   (clk_cam),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enabled)
  );

  // storing
  assign stored       = valid_q && enabled && run && (storing || (frame_start && !abort_hold));
  assign overflow     = stored && fifo_full;
  assign data_write   = stored && !fifo_full;
  assign marker_write = abort_due && enabled && run && !fifo_full;
  assign fifo_write   = data_write || marker_write;
  assign fifo_word    = {marker_write, eof_q, eol_q, data_q};

  // After an overflow the rest of the frame is dropped and one marker follows its stored words. No frame
  // starts until enable has been seen low, so capture resumes only after the core side has finished the drop.
  // A marker still waiting for room when enable falls is not written, since the core side drops that frame.
  always_ff @(posedge clk_cam or negedge rst_n) begin
    if (!rst_n) begin
      storing    <= 1'b0;
      abort_due  <= 1'b0;
      abort_hold <= 1'b0;
    end else begin
      if (!enabled || !run || overflow)
        storing <= 1'b0;
      else if (data_write)
        storing <= !eof_q;

      if (overflow)
        abort_due <= 1'b1;
      else if (marker_write || !enabled || !run)
        abort_due <= 1'b0;

      if (overflow)
        abort_hold <= 1'b1;
      else if (!enabled)
        abort_hold <= 1'b0;
    end
  end

  // status
  // activity is kept over a capture reset, so that words still in the FIFO keep the core branch awake
  always_ff @(posedge clk_cam or negedge rst_n) begin
    if (!rst_n) begin
      sts_overflow <= 1'b0;
      sts_active   <= 1'b0;
      active_count <= '0;
    end else begin
      if (!run)
        sts_overflow <= 1'b0;
      else if (overflow)
        sts_overflow <= 1'b1;
      if (valid_q)
        active_count <= '1;
      else if (active_count != '0)
        active_count <= active_count - 5'd1;
      sts_active <= valid_q || (active_count != '0);
    end
  end

endmodule
