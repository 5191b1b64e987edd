module swa_router (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // fetch port
  input  logic                fetch_req_valid,
  output logic                fetch_req_ready,
  input  logic [17:4]         fetch_req_addr,
  input  logic [5:0]          fetch_req_beats,
  input  logic [7:0]          fetch_req_tag,
  output logic                fetch_rsp_valid,
  output logic [127:0]        fetch_rsp_data,
  output logic [7:0]          fetch_rsp_tag,
  output logic                fetch_rsp_last,
  output logic                fetch_rsp_error,

  // completion port
  input  logic                cpl_valid,
  output logic                cpl_ready,
  input  logic [17:4]         cpl_addr,
  input  logic [127:0]        cpl_data,

  // doorbell port
  output logic                db_valid,
  output logic                db_cq,
  output logic [15:0]         db_value,

  // partition read ports
  output logic [3:0]          rd_req_valid,
  input  logic [3:0]          rd_req_ready,
  output logic                rd_req_slot,
  output logic [8:0]          rd_req_beat,
  output logic [5:0]          rd_req_beats,
  output logic [3:0]          rd_ready,
  input  logic [3:0]          rd_valid,
  input  logic [3:0][127:0]   rd_data,
  input  logic [3:0]          rd_last,

  // SQ and index buffer reads
  output logic                sq_rd_valid,
  output logic                idx_rd_valid,
  output logic [7:0]          int_rd_beat,
  output logic [4:0]          int_rd_count,
  input  logic                sq_beat_valid,
  input  logic [127:0]        sq_beat_data,
  input  logic                sq_beat_last,
  input  logic                idx_beat_valid,
  input  logic [127:0]        idx_beat_data,
  input  logic                idx_beat_last,

  // CQ writes
  output logic                cq_wr_valid,
  output logic [7:0]          cq_wr_row,
  output logic [63:0]         cq_wr_data,
  input  logic                cq_open,
  input  logic                cq_armed,

  // doorbell requests
  input  logic                sq_db_valid,
  input  logic [5:0]          sq_db_tail,
  input  logic                cq_db_valid,
  input  logic [6:0]          cq_db_head,

  // clock control
  input  logic [3:0]          stream_on,
  input  logic                cmd_on,
  output logic [3:0]          stream_busy,
  output logic                cmd_busy,

  output logic [7:0]          cpl_addr_errors
);

  localparam logic [2:0] SRC_SQ    = 3'd4;
  localparam logic [2:0] SRC_INDEX = 3'd5;
  localparam logic [2:0] SRC_ERROR = 3'd6;

  // fetch request register
  logic        req_valid;
  logic [17:4] req_addr;
  logic [4:0]  req_beats;
  logic [7:0]  req_tag;
  logic        accept;

  assign accept = fetch_req_valid & fetch_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_addr  <= '0;
      req_beats <= '0;
      req_tag   <= '0;
    end else begin
      req_valid <= accept;
      if (accept) begin
        req_addr  <= fetch_req_addr;
        req_beats <= fetch_req_beats[4:0];
        req_tag   <= fetch_req_tag;
      end
    end
  end

  // decode
  logic [2:0] req_src;
  logic [4:0] req_count;

  always_comb begin
    if (req_addr[17:16] == 2'b00) begin
      req_src = {1'b0, req_addr[15:14]};
    end else if (req_addr[17:12] == 6'h10) begin
      req_src = SRC_SQ;
    end else if (req_addr[17:12] == 6'h11) begin
      req_src = SRC_INDEX;
    end else begin
      req_src = SRC_ERROR;
    end
  end

  assign req_count = req_beats - 5'd1;

  // request queue, in return order
  logic [3:0]       q_valid;
  logic [2:0]       q_src [4];
  logic [3:0]       q_slot;
  logic [8:0]       q_beat [4];
  logic [4:0]       q_count [4];
  logic [7:0]       q_tag [4];
  logic [3:0]       q_issued;
  logic [3:0]       q_granted;
  logic [1:0]       q_head;
  logic [1:0]       q_tail;
  logic [1:0]       q_grant;
  logic [2:0]       q_used;

  always_comb begin
    q_used = '0;
    for (int i = 0; i < 4; i++) begin
      q_used = q_used + {2'b00, q_valid[i]};
    end
  end

  // clock gates
  // The fetch gate opens while a request is held or queued and for one cycle after the last beat, which
  // clears the response registers. The doorbell gate opens while a doorbell is requested, waits or is driven.
  logic test_en;
  logic fetch_on;
  logic fetch_clk;
  logic db_on;
  logic db_clk;
  logic sq_db_wait;
  logic cq_db_wait;

  assign test_en  = test_mode | scan_en;
  assign fetch_on = req_valid | (|q_valid) | fetch_rsp_valid;
  assign db_on    = sq_db_valid | cq_db_valid | sq_db_wait | cq_db_wait | db_valid;

  swa_clkgate u_fetch_gate (
    .clk     (clk),
    .en      (fetch_on),
    .test_en (test_en),
    .gclk    (fetch_clk)
  );

  swa_clkgate u_db_gate (
    .clk     (clk),
    .en      (db_on),
    .test_en (test_en),
    .gclk    (db_clk)
  );

  // partition credits and ready
  logic [1:0]      credit [4];
  logic [3:0]      req_ready_q;
  logic [3:0]      may_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready_q <= '0;
    end else begin
      req_ready_q <= rd_req_ready;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      may_issue[p] = ~credit[p][1] & stream_on[p] & req_ready_q[p];
    end
  end

  // issue: the oldest request for a partition that can take it
  logic       issue;
  logic       issue_new;
  logic [1:0] issue_entry;
  logic [1:0] issue_part;
  logic       issue_slot;
  logic [8:0] issue_beat;
  logic [4:0] issue_count;

  always_comb begin
    issue       = 1'b0;
    issue_new   = 1'b0;
    issue_entry = '0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] e;
      e = q_head + 2'(k);
      if (q_valid[e] && !q_issued[e] && !q_src[e][2] && may_issue[q_src[e][1:0]]) begin
        issue       = 1'b1;
        issue_entry = e;
      end
    end
    if (!issue && req_valid && !req_src[2] && may_issue[req_src[1:0]]) begin
      issue     = 1'b1;
      issue_new = 1'b1;
    end
  end

  always_comb begin
    if (issue_new) begin
      issue_part  = req_src[1:0];
      issue_slot  = req_addr[13];
      issue_beat  = req_addr[12:4];
      issue_count = req_count;
    end else begin
      issue_part  = q_src[issue_entry][1:0];
      issue_slot  = q_slot[issue_entry];
      issue_beat  = q_beat[issue_entry];
      issue_count = q_count[issue_entry];
    end
  end

  // grant window
  // A burst of span S beats first seen in the stage register in cycle I lets the next grant leave at edge
  // I + S - 3, since a partition can put its first beat out two cycles after its grant. That is the
  // earliest grant for which the two bursts cannot overlap.
  logic       wait_first;
  logic [5:0] wait_count;
  logic       gap_short_q;
  logic [5:0] gap_q;
  logic       stage_first;
  logic       window_open;

  assign window_open = wait_first ? (stage_first & gap_short_q) : (wait_count == 6'd0);

  // grant: the oldest ungranted request, in return order
  logic       grant;
  logic       grant_new;
  logic [2:0] grant_src;
  logic [7:0] grant_beat;
  logic [4:0] grant_count;
  logic       grant_ready;

  assign grant_new = ~(q_valid[q_grant] & ~q_granted[q_grant]);

  always_comb begin
    if (grant_new) begin
      grant_src   = req_src;
      grant_beat  = req_addr[11:4];
      grant_count = req_count;
    end else begin
      grant_src   = q_src[q_grant];
      grant_beat  = q_beat[q_grant][7:0];
      grant_count = q_count[q_grant];
    end
  end

  always_comb begin
    if (!grant_src[2]) begin
      if (grant_new) begin
        grant_ready = issue_new;
      end else begin
        grant_ready = q_issued[q_grant] | (issue & !issue_new & (issue_entry == q_grant));
      end
    end else if (grant_src == SRC_ERROR) begin
      grant_ready = 1'b1;
    end else begin
      grant_ready = cmd_on;
    end
  end

  assign grant = window_open & (grant_new ? req_valid : 1'b1) & grant_ready;

  // span of the granted burst, less the five cycles that need no wait
  logic       grant_short;
  logic [5:0] grant_gap;

  always_comb begin
    if (grant_src == SRC_SQ || grant_src == SRC_INDEX) begin
      grant_short = (grant_count <= 5'd1);
      grant_gap   = grant_short ? 6'd0 : ({grant_count, 1'b0} - 6'd4);
    end else begin
      grant_short = (grant_count <= 5'd3);
      grant_gap   = grant_short ? 6'd0 : ({1'b0, grant_count} - 6'd4);
    end
  end

  // return stage
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_last;
  logic         stage_error;
  logic         in_burst;
  logic         pop;

  assign stage_first = stage_valid & ~in_burst;
  assign pop         = stage_valid & stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_short_q <= 1'b0;
      gap_q       <= '0;
    end else if (grant) begin
      gap_short_q <= grant_short;
      gap_q       <= grant_gap;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_first <= 1'b0;
      wait_count <= '0;
    end else begin
      if (grant) begin
        wait_first <= 1'b1;
      end else if (wait_first && stage_first) begin
        wait_first <= 1'b0;
        wait_count <= gap_q;
      end else if (wait_count != 6'd0) begin
        wait_count <= wait_count - 6'd1;
      end
    end
  end

  // queue update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_slot  <= '0;
      q_grant <= '0;
      for (int i = 0; i < 4; i++) begin
        q_src[i]   <= '0;
        q_beat[i]  <= '0;
        q_count[i] <= '0;
        q_tag[i]   <= '0;
      end
    end else begin
      if (req_valid) begin
        q_valid[q_tail] <= 1'b1;
        q_src[q_tail]   <= req_src;
        q_slot[q_tail]  <= req_addr[13];
        q_beat[q_tail]  <= req_addr[12:4];
        q_count[q_tail] <= req_count;
        q_tag[q_tail]   <= req_tag;
      end
      if (grant) begin
        q_grant <= q_grant + 2'd1;
      end
      if (pop) begin
        q_valid[q_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_issued  <= '0;
      q_granted <= '0;
      q_head    <= '0;
      q_tail    <= '0;
    end else begin
      if (req_valid) begin
        q_issued[q_tail]  <= issue_new;
        q_granted[q_tail] <= grant && grant_new;
        q_tail            <= q_tail + 2'd1;
      end
      if (issue && !issue_new) begin
        q_issued[issue_entry] <= 1'b1;
      end
      if (grant && !grant_new) begin
        q_granted[q_grant] <= 1'b1;
      end
      if (pop) begin
        q_head <= q_head + 2'd1;
      end
    end
  end

  // credits
  logic [3:0] credit_up;
  logic [3:0] credit_down;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_up[p]   = issue && (issue_part == 2'(p));
      credit_down[p] = pop && (q_src[q_head] == 3'(p));
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credit[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (credit_up[p] && !credit_down[p]) begin
          credit[p] <= credit[p] + 2'd1;
        end else if (credit_down[p] && !credit_up[p]) begin
          credit[p] <= credit[p] - 2'd1;
        end
      end
    end
  end

  // fetch_req_ready
  logic [2:0] occupancy;

  assign occupancy = q_used + {2'b00, req_valid} + {2'b00, accept} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_ready <= 1'b0;
    end else begin
      fetch_req_ready <= (occupancy < 3'd4);
    end
  end

  // requests and grants to the partitions
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= '0;
      rd_ready     <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rd_req_valid[p] <= issue && (issue_part == 2'(p));
        rd_ready[p]     <= grant && (grant_src == 3'(p));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_slot  <= 1'b0;
      rd_req_beat  <= '0;
      rd_req_beats <= '0;
    end else if (issue) begin
      rd_req_slot  <= issue_slot;
      rd_req_beat  <= issue_beat;
      rd_req_beats <= {1'b0, issue_count} + 6'd1;
    end
  end

  // reads of the SQ and the index buffer
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_rd_valid  <= 1'b0;
      idx_rd_valid <= 1'b0;
    end else begin
      sq_rd_valid  <= grant && (grant_src == SRC_SQ);
      idx_rd_valid <= grant && (grant_src == SRC_INDEX);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_rd_beat  <= '0;
      int_rd_count <= '0;
    end else if (grant) begin
      int_rd_beat  <= grant_beat;
      int_rd_count <= grant_count;
    end
  end

  // error beats, timed like a buffer read
  logic [3:0] err_delay;
  logic [4:0] err_count;
  logic [4:0] err_left;
  logic       err_valid;
  logic       err_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_count <= '0;
    end else if (grant) begin
      err_count <= grant_count;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_delay <= '0;
      err_left  <= '0;
      err_valid <= 1'b0;
      err_last  <= 1'b0;
    end else begin
      err_delay <= {err_delay[2:0], grant && (grant_src == SRC_ERROR)};
      if (err_delay[3]) begin
        err_valid <= 1'b1;
        err_left  <= err_count;
        err_last  <= (err_count == 5'd0);
      end else if (err_valid && err_last) begin
        err_valid <= 1'b0;
        err_last  <= 1'b0;
      end else if (err_valid) begin
        err_left <= err_left - 5'd1;
        err_last <= (err_left == 5'd1);
      end
    end
  end

  // return mux
  // Sources never overlap, so each one's valid selects its data and the rest are zero.
  logic [127:0] mux_data;
  logic         mux_valid;
  logic         mux_last;

  always_comb begin
    mux_data  = ({128{sq_beat_valid}} & sq_beat_data) | ({128{idx_beat_valid}} & idx_beat_data);
    mux_valid = sq_beat_valid | idx_beat_valid | err_valid;
    mux_last  = (sq_beat_valid & sq_beat_last) | (idx_beat_valid & idx_beat_last) | (err_valid & err_last);
    for (int p = 0; p < 4; p++) begin
      mux_data  = mux_data | ({128{rd_valid[p]}} & rd_data[p]);
      mux_valid = mux_valid | rd_valid[p];
      mux_last  = mux_last | (rd_valid[p] & rd_last[p]);
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_last  <= 1'b0;
      stage_error <= 1'b0;
      in_burst    <= 1'b0;
    end else begin
      stage_valid <= mux_valid;
      stage_data  <= mux_data;
      stage_last  <= mux_last;
      stage_error <= err_valid;
      if (stage_valid) begin
        in_burst <= ~stage_last;
      end
    end
  end

  // fetch_rsp registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= stage_valid;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rsp_data  <= '0;
      fetch_rsp_tag   <= '0;
      fetch_rsp_last  <= 1'b0;
      fetch_rsp_error <= 1'b0;
    end else begin
      fetch_rsp_data  <= stage_data;
      fetch_rsp_tag   <= stage_valid ? q_tag[q_head] : 8'd0;
      fetch_rsp_last  <= pop;
      fetch_rsp_error <= stage_valid & stage_error;
    end
  end

  // completion entry register
  logic         cpl_seen;
  logic [17:4]  cpl_addr_q;
  logic [127:0] cpl_data_q;
  logic         cpl_row0;
  logic         cpl_row1;
  logic         cpl_keep;
  logic         cpl_taken;
  logic         cpl_in_cq;

  assign cpl_taken = cpl_valid & cpl_ready;
  assign cpl_in_cq = (cpl_addr_q[17:11] == 7'h24);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_seen        <= 1'b0;
      cpl_ready       <= 1'b0;
      cpl_addr_q      <= '0;
      cpl_data_q      <= '0;
      cpl_row0        <= 1'b0;
      cpl_row1        <= 1'b0;
      cpl_keep        <= 1'b0;
      cpl_addr_errors <= '0;
    end else begin
      cpl_seen  <= cpl_valid;
      cpl_ready <= cmd_on & cq_open & ~cpl_taken;
      cpl_row0  <= cpl_taken;
      cpl_row1  <= cpl_row0;
      if (cpl_taken) begin
        cpl_addr_q <= cpl_addr;
        cpl_data_q <= cpl_data;
        cpl_keep   <= cq_armed;
      end
      if (cpl_row0 && cpl_keep && !cpl_in_cq && cpl_addr_errors != 8'hff) begin
        cpl_addr_errors <= cpl_addr_errors + 8'd1;
      end
    end
  end

  // Until the CQ is armed after a reset, entries are taken and dropped, and none counts as an error.
  assign cq_wr_valid = (cpl_row0 | cpl_row1) & cpl_in_cq & cpl_keep;
  assign cq_wr_row   = {cpl_addr_q[10:4], cpl_row1};
  assign cq_wr_data  = cpl_row1 ? cpl_data_q[127:64] : cpl_data_q[63:0];

  // doorbells, SQ first when both wait
  logic [5:0] sq_db_value;
  logic [6:0] cq_db_value;

  always_ff @(posedge db_clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_db_wait  <= 1'b0;
      sq_db_value <= '0;
      cq_db_wait  <= 1'b0;
      cq_db_value <= '0;
      db_valid    <= 1'b0;
      db_cq       <= 1'b0;
      db_value    <= '0;
    end else begin
      if (sq_db_valid) begin
        sq_db_wait  <= 1'b1;
        sq_db_value <= sq_db_tail;
      end else if (sq_db_wait) begin
        sq_db_wait <= 1'b0;
      end
      if (cq_db_valid) begin
        cq_db_wait  <= 1'b1;
        cq_db_value <= cq_db_head;
      end else if (cq_db_wait && !sq_db_wait) begin
        cq_db_wait <= 1'b0;
      end
      if (sq_db_wait) begin
        db_valid <= 1'b1;
        db_cq    <= 1'b0;
        db_value <= {10'd0, sq_db_value};
      end else if (cq_db_wait) begin
        db_valid <= 1'b1;
        db_cq    <= 1'b1;
        db_value <= {9'd0, cq_db_value};
      end else begin
        db_valid <= 1'b0;
        db_cq    <= 1'b0;
        db_value <= '0;
      end
    end
  end

  // branch activity for clock control
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stream_busy[p] = req_valid && (req_src == 3'(p));
      for (int i = 0; i < 4; i++) begin
        stream_busy[p] = stream_busy[p] | (q_valid[i] && (q_src[i] == 3'(p)));
      end
    end
    cmd_busy = cpl_seen | cpl_row0 | cpl_row1 | (req_valid && (req_src == SRC_SQ || req_src == SRC_INDEX));
    for (int i = 0; i < 4; i++) begin
      cmd_busy = cmd_busy | (q_valid[i] && (q_src[i] == SRC_SQ || q_src[i] == SRC_INDEX));
    end
  end

endmodule
