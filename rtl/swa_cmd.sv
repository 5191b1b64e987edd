module swa_cmd (
  input  logic                clk,
  input  logic                rst_n,

  // configuration
  input  logic                cfg_run,
  input  logic [63:18]        cfg_window,
  input  logic [31:0]         cfg_nsid,

  // block announcements
  input  logic [3:0]          blk_valid,
  output logic [3:0]          blk_ready,
  input  logic [3:0]          blk_slot,
  input  logic [3:0][47:0]    blk_lba,
  input  logic [3:0][31:0]    blk_frame,
  input  logic [3:0]          blk_last,
  input  logic [3:0][13:0]    blk_bytes,
  input  logic [3:0][31:0]    blk_crc,

  // index commands
  input  logic                idx_cmd_valid,
  input  logic                idx_cmd_half,
  input  logic [47:0]         idx_cmd_lba,
  output logic                idx_cmd_ready,

  // tags
  input  logic [15:0]         tag_free,
  output logic                tag_issue,
  output logic [3:0]          tag_issue_tag,
  output logic                tag_issue_index,
  output logic [1:0]          tag_issue_stream,
  output logic                tag_issue_slot,

  // block records for retirement
  input  logic [1:0]          info_stream,
  input  logic                info_slot,
  output logic [47:0]         info_lba,
  output logic [31:0]         info_frame,
  output logic                info_last,
  output logic [13:0]         info_bytes,
  output logic [31:0]         info_crc,

  // SQ reads
  input  logic                rd_valid,
  input  logic [7:0]          rd_beat,
  input  logic [4:0]          rd_count,
  output logic                beat_valid,
  output logic [127:0]        beat_data,
  output logic                beat_last,

  // SQ tail doorbell
  output logic                db_valid,
  output logic [5:0]          db_tail,

  output logic [3:0]          stream_pending,
  output logic                busy
);

  // announcement registers
  // Both ends register the handshake, so blk_valid still shows a taken block for a few cycles. A stream is
  // taken again only after its blk_valid has been seen low.
  logic [3:0]  seen_valid;
  logic [3:0]  seen_slot;
  logic [3:0]  take;
  logic [47:0] lba_in [4];
  logic [31:0] frame_in [4];
  logic [13:0] bytes_in [4];
  logic [31:0] crc_in [4];

  // blocks held for their commands and for retirement, by stream and slot
  logic [7:0]  pending;
  logic [3:0]  next_slot;
  logic [47:0] table_lba [8];
  logic [31:0] table_frame [8];
  logic [7:0]  table_last;
  logic [13:0] table_bytes [8];
  logic [31:0] table_crc [8];

  for (genvar n = 0; n < 4; n++) begin : g_intake
    logic wait_low;

    assign take[n]     = seen_valid[n] & ~wait_low & ~pending[{2'(n), seen_slot[n]}];
    assign lba_in[n]   = blk_lba[n];
    assign frame_in[n] = blk_frame[n];
    assign bytes_in[n] = blk_bytes[n];
    assign crc_in[n]   = blk_crc[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_low <= 1'b0;
      end else if (take[n]) begin
        wait_low <= 1'b1;
      end else if (!seen_valid[n]) begin
        wait_low <= 1'b0;
      end
    end
  end

  // the fields are stable at the pins while the registered valid is high and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= '0;
      seen_slot  <= '0;
      blk_ready  <= '0;
      table_last <= '0;
      for (int e = 0; e < 8; e++) begin
        table_lba[e]   <= '0;
        table_frame[e] <= '0;
        table_bytes[e] <= '0;
        table_crc[e]   <= '0;
      end
    end else begin
      seen_valid <= blk_valid;
      seen_slot  <= blk_slot;
      blk_ready  <= take;
      for (int n = 0; n < 4; n++) begin
        if (take[n]) begin
          table_lba[{2'(n), seen_slot[n]}]   <= lba_in[n];
          table_frame[{2'(n), seen_slot[n]}] <= frame_in[n];
          table_last[{2'(n), seen_slot[n]}]  <= blk_last[n];
          table_bytes[{2'(n), seen_slot[n]}] <= bytes_in[n];
          table_crc[{2'(n), seen_slot[n]}]   <= crc_in[n];
        end
      end
    end
  end

  assign info_lba   = table_lba[{info_stream, info_slot}];
  assign info_frame = table_frame[{info_stream, info_slot}];
  assign info_last  = table_last[{info_stream, info_slot}];
  assign info_bytes = table_bytes[{info_stream, info_slot}];
  assign info_crc   = table_crc[{info_stream, info_slot}];

  // next command: an index half first, then the streams in round-robin order
  logic       writing;
  logic [1:0] turn;
  logic [3:0] stream_ready;
  logic       any_tag;
  logic [3:0] free_tag;
  logic       start;
  logic       start_index;
  logic [1:0] start_stream;
  logic       found;

  always_comb begin
    any_tag  = |tag_free;
    free_tag = '0;
    for (int t = 15; t >= 0; t--) begin
      if (tag_free[t]) begin
        free_tag = 4'(t);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      stream_ready[n] = pending[{2'(n), next_slot[n]}];
    end
    found        = 1'b0;
    start_stream = turn;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] n;
      n = turn + 2'(k);
      if (stream_ready[n]) begin
        found        = 1'b1;
        start_stream = n;
      end
    end
  end

  assign start       = cfg_run & ~writing & any_tag & (idx_cmd_valid | found);
  assign start_index = idx_cmd_valid;

  assign idx_cmd_ready    = start & start_index;
  assign tag_issue        = start;
  assign tag_issue_tag    = free_tag;
  assign tag_issue_index  = start_index;
  assign tag_issue_stream = start_stream;
  assign tag_issue_slot   = start_index ? idx_cmd_half : next_slot[start_stream];

  // command fields, held while its rows are written
  logic [3:0]  cmd_tag;
  logic [17:0] cmd_offset;
  logic        cmd_long;
  logic [3:0]  cmd_nlb;
  logic [47:0] cmd_slba;
  logic [2:0]  cmd_row;
  logic [5:0]  tail;
  logic [13:0] start_bytes;
  logic [13:0] start_bytes_m1;

  assign start_bytes    = table_bytes[{start_stream, next_slot[start_stream]}];
  assign start_bytes_m1 = start_bytes - 14'd1;

  // SQ macro port, reads first
  logic        reading;
  logic [8:0]  read_row;
  logic [5:0]  rows_left;
  logic        row_write;
  logic [63:0] row_data;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_rdata;

  assign row_write = writing & ~rd_valid & ~reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= '0;
      next_slot  <= '0;
      turn       <= '0;
      writing    <= 1'b0;
      cmd_tag    <= '0;
      cmd_offset <= '0;
      cmd_long   <= 1'b0;
      cmd_nlb    <= '0;
      cmd_slba   <= '0;
      cmd_row    <= '0;
      tail       <= '0;
      db_valid   <= 1'b0;
      db_tail    <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (take[n]) begin
          pending[{2'(n), seen_slot[n]}] <= 1'b1;
        end
      end
      db_valid <= 1'b0;
      if (start) begin
        writing <= 1'b1;
        cmd_tag <= free_tag;
        cmd_row <= '0;
        if (start_index) begin
          cmd_offset <= {6'h11, idx_cmd_half, 11'd0};
          cmd_long   <= 1'b0;
          cmd_nlb    <= 4'd3;
          cmd_slba   <= idx_cmd_lba;
        end else begin
          pending[{start_stream, next_slot[start_stream]}] <= 1'b0;
          next_slot[start_stream]                           <= ~next_slot[start_stream];
          turn                                              <= start_stream + 2'd1;
          cmd_offset <= {2'b00, start_stream, next_slot[start_stream], 13'd0};
          cmd_long   <= (start_bytes > 14'd4096);
          cmd_nlb    <= start_bytes_m1[12:9];
          cmd_slba   <= table_lba[{start_stream, next_slot[start_stream]}];
        end
      end else if (row_write) begin
        cmd_row <= cmd_row + 3'd1;
        if (cmd_row == 3'd7) begin
          writing  <= 1'b0;
          tail     <= tail + 6'd1;
          db_valid <= 1'b1;
          db_tail  <= tail + 6'd1;
        end
      end
    end
  end

  // entry rows, unlisted fields zero
  logic [63:0] prp1;

  assign prp1 = {cfg_window, cmd_offset};

  always_comb begin
    case (cmd_row)
      3'd0: row_data = {cfg_nsid, 12'd0, cmd_tag, 16'h0001};
      3'd3: row_data = prp1;
      3'd4: row_data = cmd_long ? {cfg_window, cmd_offset[17:13], 1'b1, 12'd0} : 64'd0;
      3'd5: row_data = {16'd0, cmd_slba};
      3'd6: row_data = {48'd0, 12'd0, cmd_nlb};
      default: row_data = 64'd0;
    endcase
  end

  always_comb begin
    mem_en = rd_valid | reading | row_write;
    mem_we = row_write;
    if (rd_valid) begin
      mem_addr = {rd_beat, 1'b0};
    end else if (reading) begin
      mem_addr = read_row;
    end else begin
      mem_addr = {tail, cmd_row};
    end
  end

  swa_mem_512x64 u_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (row_data),
    .rdata (mem_rdata)
  );

  // read sequencer, two rows a beat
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
  logic        data_valid;
  logic        data_odd;
  logic        data_last;
  logic [63:0] read_q;
  logic [63:0] word0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_odd   <= 1'b0;
      sample_last  <= 1'b0;
      data_valid   <= 1'b0;
      data_odd     <= 1'b0;
      data_last    <= 1'b0;
      read_q       <= '0;
      word0_q      <= '0;
      beat_valid   <= 1'b0;
      beat_data    <= '0;
      beat_last    <= 1'b0;
    end else begin
      sample_valid <= rd_valid | reading;
      sample_odd   <= mem_addr[0];
      sample_last  <= reading & (rows_left == 6'd1);
      data_valid   <= sample_valid;
      data_odd     <= sample_odd;
      data_last    <= sample_last;
      read_q       <= mem_rdata;
      if (data_valid && !data_odd) begin
        word0_q <= read_q;
      end
      beat_valid <= data_valid & data_odd;
      beat_last  <= data_valid & data_odd & data_last;
      if (data_valid && data_odd) begin
        beat_data <= {read_q, word0_q};
      end else begin
        beat_data <= '0;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      stream_pending[n] = pending[2 * n] | pending[2 * n + 1];
    end
  end

  assign busy = (|seen_valid) | (|blk_ready) | (|pending) | writing | db_valid | rd_valid | reading | sample_valid | data_valid | beat_valid;

endmodule
