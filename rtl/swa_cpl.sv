module swa_cpl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_run,

  // CQ writes
  input  logic                cq_wr_valid,
  input  logic [7:0]          cq_wr_row,
  input  logic [63:0]         cq_wr_data,
  output logic                cq_open,
  output logic                cq_armed,

  // tags
  output logic [15:0]         tag_free,
  input  logic                tag_issue,
  input  logic [3:0]          tag_issue_tag,
  input  logic                tag_issue_index,
  input  logic [1:0]          tag_issue_stream,
  input  logic                tag_issue_slot,
  output logic [4:0]          tags_in_flight,

  // block records for retirement
  output logic [1:0]          info_stream,
  output logic                info_slot,
  input  logic [47:0]         info_lba,
  input  logic [31:0]         info_frame,
  input  logic                info_last,
  input  logic [13:0]         info_bytes,
  input  logic [31:0]         info_crc,

  // index records and halves
  output logic                rec_valid,
  output logic [127:0]        rec_data,
  input  logic                rec_ready,
  output logic                idx_done_valid,
  output logic                idx_done_half,

  // slot release
  output logic [3:0]          rel_valid,
  output logic [3:0]          rel_slot,

  // CQ head doorbell
  output logic                db_valid,
  output logic [6:0]          db_head,

  // counters
  output logic [3:0][31:0]    retired,
  output logic [7:0]          errors_status,
  output logic [7:0]          errors_unknown_tag,
  output logic [3:0]          stream_blocks,

  output logic                busy
);

  // CQ clear after reset, then entries are dropped until CTRL.run is set
  // Entries taken before the queues are created again belong to commands from before the reset, so they
  // must neither reach the CQ nor be polled.
  logic [7:0] clear_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_row <= '0;
      cq_open   <= 1'b0;
      cq_armed  <= 1'b0;
    end else begin
      if (!cq_open) begin
        clear_row <= clear_row + 8'd1;
        cq_open   <= (clear_row == 8'hff);
      end
      if (cq_open && cfg_run) begin
        cq_armed <= 1'b1;
      end
    end
  end

  // CQ macro port: completion writes, then the clear, then a poll of the head entry
  logic [6:0]  head;
  logic        phase;
  logic        poll;
  logic        mem_en;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign poll = cq_armed & ~cq_wr_valid;

  always_comb begin
    mem_en = cq_wr_valid | ~cq_open | poll;
    mem_we = cq_wr_valid | ~cq_open;
    if (cq_wr_valid) begin
      mem_addr  = cq_wr_row;
      mem_wdata = cq_wr_data;
    end else if (!cq_open) begin
      mem_addr  = clear_row;
      mem_wdata = '0;
    end else begin
      mem_addr  = {head, 1'b1};
      mem_wdata = '0;
    end
  end

  swa_mem_256x64 u_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // poll pipeline
  // Polls leave in every free macro cycle, so a result is compared only if it was read at the current
  // head. Reads issued before the head advanced would otherwise take the same entry twice.
  logic        sample_valid;
  logic [6:0]  sample_entry;
  logic        data_valid;
  logic [6:0]  data_entry;
  logic [63:0] read_q;
  logic        match;

  assign match = data_valid & (data_entry == head) & (read_q[48] == phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_entry <= '0;
      data_valid   <= 1'b0;
      data_entry   <= '0;
      read_q       <= '0;
    end else begin
      sample_valid <= poll;
      sample_entry <= head;
      data_valid   <= sample_valid;
      data_entry   <= sample_entry;
      read_q       <= mem_rdata;
    end
  end

  // consume the entry
  logic        taken;
  logic [15:0] taken_cid;
  logic        taken_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      phase        <= 1'b1;
      db_valid     <= 1'b0;
      db_head      <= '0;
      taken        <= 1'b0;
      taken_cid    <= '0;
      taken_failed <= 1'b0;
    end else begin
      db_valid <= match;
      taken    <= match;
      if (match) begin
        head         <= head + 7'd1;
        db_head      <= head + 7'd1;
        taken_cid    <= read_q[47:32];
        taken_failed <= (read_q[63:49] != 15'd0);
        if (head == 7'd127) begin
          phase <= ~phase;
        end
      end
    end
  end

  // tag table, and the blocks by stream and slot
  logic [15:0]      tag_busy;
  logic [15:0]      tag_done;
  logic [15:0]      tag_index;
  logic [1:0]       tag_stream [16];
  logic [15:0]      tag_slot;
  logic [7:0]       slot_held;
  logic [7:0]       slot_done;
  logic [7:0]       slot_failed;
  logic [3:0]       slot_tag [8];
  logic [3:0]       retire_slot;
  logic [31:0]      retired_count [4];

  logic [3:0] cid_tag;
  logic       cid_known;

  assign cid_tag   = taken_cid[3:0];
  assign cid_known = (taken_cid[15:4] == 12'd0) & tag_busy[cid_tag] & ~tag_done[cid_tag];

  assign tag_free = ~tag_busy;

  // the count is registered because it is read through the AHB-Lite data mux
  logic [4:0] tags_busy_count;

  always_comb begin
    tags_busy_count = '0;
    for (int t = 0; t < 16; t++) begin
      tags_busy_count = tags_busy_count + {4'd0, tag_busy[t]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_in_flight <= '0;
    end else begin
      tags_in_flight <= tags_busy_count;
    end
  end

  // retirement, one stream at a time, copies the record, frees the tag and releases the slot together
  logic       choose;
  logic [1:0] choose_stream;
  logic [1:0] turn;
  logic       retire;
  logic [1:0] retire_stream;
  logic       retire_at;
  logic [3:0] ready_stream;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ready_stream[n] = slot_held[{2'(n), retire_slot[n]}] & slot_done[{2'(n), retire_slot[n]}];
    end
    choose        = 1'b0;
    choose_stream = turn;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] n;
      n = turn + 2'(k);
      if (ready_stream[n]) begin
        choose        = 1'b1;
        choose_stream = n;
      end
    end
    choose = choose & ~retire & ~rec_valid;
  end

  assign info_stream = retire_stream;
  assign info_slot   = retire_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_busy           <= '0;
      tag_done           <= '0;
      tag_index          <= '0;
      tag_slot           <= '0;
      slot_held          <= '0;
      slot_done          <= '0;
      slot_failed        <= '0;
      retire_slot        <= '0;
      turn               <= '0;
      retire             <= 1'b0;
      retire_stream      <= '0;
      retire_at          <= 1'b0;
      rec_valid          <= 1'b0;
      rec_data           <= '0;
      rel_valid          <= '0;
      rel_slot           <= '0;
      idx_done_valid     <= 1'b0;
      idx_done_half      <= 1'b0;
      errors_status      <= '0;
      errors_unknown_tag <= '0;
      for (int t = 0; t < 16; t++) begin
        tag_stream[t] <= '0;
      end
      for (int e = 0; e < 8; e++) begin
        slot_tag[e] <= '0;
      end
      for (int n = 0; n < 4; n++) begin
        retired_count[n] <= '0;
      end
    end else begin
      // issue
      if (tag_issue) begin
        tag_busy[tag_issue_tag]   <= 1'b1;
        tag_index[tag_issue_tag]  <= tag_issue_index;
        tag_stream[tag_issue_tag] <= tag_issue_stream;
        tag_slot[tag_issue_tag]   <= tag_issue_slot;
        if (!tag_issue_index) begin
          slot_held[{tag_issue_stream, tag_issue_slot}] <= 1'b1;
          slot_tag[{tag_issue_stream, tag_issue_slot}]  <= tag_issue_tag;
        end
      end

      // completion
      idx_done_valid <= 1'b0;
      if (taken && !cid_known && errors_unknown_tag != 8'hff) begin
        errors_unknown_tag <= errors_unknown_tag + 8'd1;
      end
      if (taken && cid_known && taken_failed && errors_status != 8'hff) begin
        errors_status <= errors_status + 8'd1;
      end
      if (taken && cid_known) begin
        if (tag_index[cid_tag]) begin
          tag_busy[cid_tag] <= 1'b0;
          idx_done_valid    <= 1'b1;
          idx_done_half     <= tag_slot[cid_tag];
        end else begin
          tag_done[cid_tag]                                   <= 1'b1;
          slot_done[{tag_stream[cid_tag], tag_slot[cid_tag]}]   <= 1'b1;
          slot_failed[{tag_stream[cid_tag], tag_slot[cid_tag]}] <= taken_failed;
        end
      end

      // retirement
      rel_valid <= '0;
      retire    <= choose;
      if (choose) begin
        retire_stream <= choose_stream;
        retire_at     <= retire_slot[choose_stream];
        turn          <= choose_stream + 2'd1;
      end
      if (retire) begin
        rec_valid                                     <= 1'b1;
        rec_data                                      <= {slot_failed[{retire_stream, retire_at}], info_last, info_frame[29:0], info_crc, retire_stream, info_bytes, info_lba};
        tag_busy[slot_tag[{retire_stream, retire_at}]] <= 1'b0;
        tag_done[slot_tag[{retire_stream, retire_at}]] <= 1'b0;
        slot_held[{retire_stream, retire_at}]         <= 1'b0;
        slot_done[{retire_stream, retire_at}]         <= 1'b0;
        retire_slot[retire_stream]                    <= ~retire_at;
        rel_valid[retire_stream]                      <= 1'b1;
        rel_slot[retire_stream]                       <= retire_at;
        retired_count[retire_stream]                  <= retired_count[retire_stream] + 32'd1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_stream
    assign stream_blocks[n] = slot_held[2 * n] | slot_held[2 * n + 1];
    assign retired[n]       = retired_count[n];
  end

  // polls alone do not hold the clock, so an idle branch can stop between them
  assign busy = ~cq_open | (cfg_run & ~cq_armed) | (|tag_busy) | rec_valid | retire | taken | db_valid | (|rel_valid) | idx_done_valid;

endmodule
