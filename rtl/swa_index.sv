module swa_index (
  input  logic         clk,
  input  logic         rst_n,

  // configuration
  input  logic [47:0]  cfg_idx_base,
  input  logic [23:0]  cfg_idx_blocks,
  input  logic         flush_toggle,
  output logic         flush_pending,

  // records from u_cpl
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,

  // index commands to u_cmd
  output logic         cmd_valid,
  output logic         cmd_half,
  output logic [47:0]  cmd_lba,
  input  logic         cmd_ready,

  // retirement of an index command
  input  logic         done_valid,
  input  logic         done_half,

  // fetch reads
  input  logic         rd_valid,
  input  logic [7:0]   rd_beat,
  input  logic [4:0]   rd_count,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,

  output logic         half_closed,
  output logic         busy
);

  // halves
  logic       current;
  logic [1:0] closed;
  logic [1:0] waiting;
  logic [7:0]  records [2];
  logic [47:0] half_lba [2];

  // index ring
  // IDX_BLOCKS can change with records still retiring, so the half that closes compares it at once and
  // takes position 0 when the ring has been shortened below its count.
  logic [23:0] ring_count;
  logic [47:0] ring_offset;
  logic        ring_over;
  logic [23:0] ring_position;
  logic [47:0] ring_start;

  assign ring_over     = (ring_count >= cfg_idx_blocks);
  assign ring_position = ring_over ? '0 : ring_count;
  assign ring_start    = ring_over ? '0 : ring_offset;

  // flush request from the register file, as a toggle so that a gated clock cannot lose it
  logic flush_seen;

  assign flush_pending = flush_toggle ^ flush_seen;

  // read sequencer
  logic       reading;
  logic [8:0] read_row;
  logic [5:0] rows_left;

  // record writes wait for reads, and for a flush taken between records
  // A flush in the cycle of a record's first row would close the half under it and put its second row
  // in the other half, so the write waits that cycle.
  logic       write_phase;
  logic       flush_take;
  logic       write;
  logic [8:0] write_row;

  assign flush_take = flush_pending & ~write_phase;
  assign write      = rec_valid & ~closed[current] & ~rd_valid & ~reading & ~flush_take;
  assign write_row = {current, records[current][6:0], write_phase};
  assign rec_ready = write & write_phase;

  // macro port
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  always_comb begin
    mem_en    = rd_valid | reading | write;
    mem_we    = write;
    mem_wdata = write_phase ? rec_data[127:64] : rec_data[63:0];
    if (rd_valid) begin
      mem_addr = {rd_beat, 1'b0};
    end else if (reading) begin
      mem_addr = read_row;
    end else begin
      mem_addr = write_row;
    end
  end

  swa_mem_512x64 u_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_row  <= '0;
      rows_left <= '0;
    end else begin
      if (rd_valid) begin
        reading   <= 1'b1;
        read_row  <= {rd_beat, 1'b1};
        rows_left <= {rd_count, 1'b1};
      end else if (reading) begin
        read_row  <= read_row + 9'd1;
        rows_left <= rows_left - 6'd1;
        reading   <= (rows_left != 6'd1);
      end
    end
  end

  // read pipeline: the row sampled by the macro, then the read register at its pins
  logic        sample_valid;
  logic        sample_odd;
  logic        sample_last;
  logic        sample_zero;
  logic        data_valid;
  logic        data_odd;
  logic        data_last;
  logic        data_zero;
  logic [63:0] read_q;
  logic [63:0] word0_q;
  logic        row_zero;

  // rows past the records of a flushed half read as zero
  assign row_zero = ({1'b0, mem_addr[7:1]} >= records[mem_addr[8]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_odd   <= 1'b0;
      sample_last  <= 1'b0;
      sample_zero  <= 1'b0;
      data_valid   <= 1'b0;
      data_odd     <= 1'b0;
      data_last    <= 1'b0;
      data_zero    <= 1'b0;
      read_q       <= '0;
      word0_q      <= '0;
      beat_valid   <= 1'b0;
      beat_data    <= '0;
      beat_last    <= 1'b0;
    end else begin
      sample_valid <= rd_valid | reading;
      sample_odd   <= mem_addr[0];
      sample_last  <= reading & (rows_left == 6'd1);
      sample_zero  <= row_zero;
      data_valid   <= sample_valid;
      data_odd     <= sample_odd;
      data_last    <= sample_last;
      data_zero    <= sample_zero;
      read_q       <= mem_rdata;
      if (data_valid && !data_odd) begin
        word0_q <= read_q;
      end
      beat_valid <= data_valid & data_odd;
      beat_last  <= data_valid & data_odd & data_last;
      if (data_valid && data_odd && !data_zero) begin
        beat_data <= {read_q, word0_q};
      end else begin
        beat_data <= '0;
      end
    end
  end

  // record count, closing and flush
  logic record_done;
  logic fill_close;
  logic flush_close;
  logic close;

  assign record_done = write & write_phase;
  assign fill_close  = record_done & (records[current] == 8'd127);
  assign flush_close = flush_take & ~closed[current] & (records[current] != 8'd0);
  assign close       = fill_close | flush_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      flush_seen  <= 1'b0;
      current     <= 1'b0;
      closed      <= '0;
      waiting     <= '0;
      records[0]  <= '0;
      records[1]  <= '0;
      half_lba[0] <= '0;
      half_lba[1] <= '0;
      ring_count  <= '0;
      ring_offset <= '0;
    end else begin
      if (write) begin
        write_phase <= ~write_phase;
      end
      if (record_done) begin
        records[current] <= records[current] + 8'd1;
      end
      if (flush_take) begin
        flush_seen <= flush_toggle;
      end
      if (close) begin
        closed[current]   <= 1'b1;
        waiting[current]  <= 1'b1;
        half_lba[current] <= cfg_idx_base + ring_start;
        current           <= ~current;
        if (ring_position + 24'd1 >= cfg_idx_blocks) begin
          ring_count  <= '0;
          ring_offset <= '0;
        end else begin
          ring_count  <= ring_position + 24'd1;
          ring_offset <= ring_start + 48'd4;
        end
      end
      if (cmd_ready) begin
        waiting[cmd_half] <= 1'b0;
      end
      if (done_valid) begin
        closed[done_half]  <= 1'b0;
        records[done_half] <= '0;
      end
    end
  end

  // with both halves waiting, the one closed first is the current one
  assign cmd_valid = |waiting;
  assign cmd_half  = (&waiting) ? current : waiting[1];
  assign cmd_lba   = half_lba[cmd_half];

  assign half_closed = |closed;

  assign busy = rec_valid | write_phase | flush_pending | (|waiting) | rd_valid | reading | sample_valid | data_valid | beat_valid;

endmodule
