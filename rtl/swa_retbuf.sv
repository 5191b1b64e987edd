module swa_retbuf #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic         rd_req_slot,
  input  logic [8:0]   rd_req_beat,
  input  logic [5:0]   rd_req_beats,
  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_last,

  input  logic [5:0]   fifo_level,

  output logic         read_valid,
  output logic         read_urgent,
  output logic         read_slot,
  output logic [8:0]   read_beat,
  input  logic         read_grant,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,

  output logic         busy
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // A request granted as it arrives at an empty queue is uncontended and must start by the latency bound,
  // three cycles after the nominal start, so it reads five beats ahead and leaves capture three macro cycles
  // in its burst. Its 32 reads hold the macros for 35 cycles, in which up to 26 words arrive, and the three
  // writes move 12 words on, so the FIFO gains at most 14. The reads therefore go first only while fewer than
  // FAR_LEVEL words are counted, which with 3 more still crossing fills at most 28 of the 32 entries. From
  // FAR_LEVEL words capture writes go first, a beat per cycle, until the count is below the mark again. A FIFO
  // that is full because no slot is free takes no write, so it does not delay the start.
  localparam int PROMPT_LEAD = 5;
  localparam int FAR_LEVEL   = 12;

  // input registers
  logic       req_valid_q;
  logic       req_slot_q;
  logic [8:0] req_beat_q;
  logic [5:0] req_beats_q;
  logic       grant_q;
  logic       ready_shown;
  logic       capture_behind;
  logic       capture_far;

  // request queue, entry 0 oldest
  logic [1:0]      entry_valid;
  logic [1:0]      entry_slot;
  logic [1:0][8:0] entry_next;
  logic [1:0][5:0] entry_count;
  logic [1:0][5:0] entry_issued;
  logic [1:0]      entry_granted;
  logic            head_prompt;

  logic [1:0]      new_valid;
  logic [1:0]      new_slot;
  logic [1:0][8:0] new_next;
  logic [1:0][5:0] new_count;
  logic [1:0][5:0] new_issued;
  logic [1:0]      new_granted;
  logic            new_prompt;

  logic       take;
  logic [5:0] take_count;
  logic       grant0;
  logic       grant1;
  logic       grant_in;
  logic       granted0;
  logic       granted1;
  logic       left0;
  logic       left1;
  logic       pick0;
  logic       pick1;
  logic       pick_in;
  logic       issue;
  logic       low_lead;
  logic       prompt_urgent;
  logic       head_urgent;
  logic [5:0] lead;

  // burst and storage
  logic                  burst;
  logic [5:0]            burst_left;
  logic [5:0]            outstanding;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   stored;
  logic [DEPTH-1:0][127:0] entry_beat;
  logic                  have_beat;
  logic                  primed;
  logic                  start;
  logic                  send;
  logic                  last;
  logic                  retire;
  logic                  from_store;
  logic                  push;
  logic                  pop;
  logic [127:0]          out_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_slot_q  <= 1'b0;
      req_beat_q  <= '0;
      req_beats_q <= '0;
      grant_q     <= 1'b0;
    end else begin
      req_valid_q <= rd_req_valid;
      req_slot_q  <= rd_req_slot;
      req_beat_q  <= rd_req_beat;
      req_beats_q <= rd_req_beats;
      grant_q     <= rd_ready;
    end
  end

  // a request counts only in a cycle in which ready was shown at the pin
  assign take       = req_valid_q && ready_shown;
  assign take_count = (req_beats_q == 6'd0) ? 6'd32 : req_beats_q;

  // grants go to the oldest ungranted request, which may be the one arriving with it
  assign grant0   = grant_q && entry_valid[0] && !entry_granted[0];
  assign grant1   = grant_q && !grant0 && entry_valid[1] && !entry_granted[1];
  assign grant_in = grant_q && !grant0 && !grant1 && take;
  assign granted0 = entry_granted[0] || grant0;
  assign granted1 = entry_granted[1] || grant1;

  // next read: the oldest request with beats left
  assign left0   = entry_valid[0] && (entry_issued[0] != entry_count[0]);
  assign left1   = entry_valid[1] && (entry_issued[1] != entry_count[1]);
  assign pick0   = left0;
  assign pick1   = !left0 && left1;
  assign pick_in = !left0 && !left1 && take;

  assign capture_behind = (fifo_level >= 6'd4);
  assign capture_far    = (fifo_level >= 6'(FAR_LEVEL));

  // A read is urgent only when the head burst has two beats or fewer in hand, the least that keeps it
  // gapless. While capture is behind, the head reads ahead before it starts and its reads yield, except
  // that a prompt head takes its five beats first unless the FIFO is far behind.
  assign low_lead      = (outstanding <= 6'd2);
  assign prompt_urgent = head_prompt && !capture_far && (outstanding < 6'(PROMPT_LEAD));
  assign head_urgent   = (burst || !capture_behind) ? low_lead : prompt_urgent;

  always_comb begin
    if (pick0) begin
      read_slot   = entry_slot[0];
      read_beat   = entry_next[0];
      read_urgent = granted0 && head_urgent;
    end else if (pick1) begin
      read_slot   = entry_slot[1];
      read_beat   = entry_next[1];
      read_urgent = 1'b0;
    end else begin
      read_slot   = req_slot_q;
      read_beat   = req_beat_q;
      read_urgent = grant_in && !entry_valid[0] && low_lead && !capture_far;
    end
  end

  assign read_valid = (pick0 || pick1 || pick_in) && (read_urgent || (outstanding < 6'(DEPTH - 1)));
  assign issue      = read_valid && read_grant;

  // burst start: the first beat is here, and urgent reads keep every later one in time
  assign have_beat = (stored != '0) || beat_valid;
  assign lead      = !capture_behind ? 6'd2 : head_prompt ? 6'(PROMPT_LEAD) : 6'(DEPTH - 1);
  assign primed    = (entry_issued[0] == entry_count[0]) || (entry_issued[0] >= lead);
  assign start     = !burst && entry_valid[0] && granted0 && have_beat && primed;
  assign send      = burst || start;
  assign last      = burst ? (burst_left == 6'd1) : (entry_count[0] == 6'd1);
  assign retire    = send && last;

  // queue update
  always_comb begin
    new_valid   = entry_valid;
    new_slot    = entry_slot;
    new_next    = entry_next;
    new_count   = entry_count;
    new_issued  = entry_issued;
    new_granted = {granted1, granted0};
    new_prompt  = head_prompt;

    if (issue && pick0) begin
      new_next[0]   = entry_next[0] + 9'd1;
      new_issued[0] = entry_issued[0] + 6'd1;
    end
    if (issue && pick1) begin
      new_next[1]   = entry_next[1] + 9'd1;
      new_issued[1] = entry_issued[1] + 6'd1;
    end

    if (retire) begin
      new_valid[0]   = new_valid[1];
      new_slot[0]    = new_slot[1];
      new_next[0]    = new_next[1];
      new_count[0]   = new_count[1];
      new_issued[0]  = new_issued[1];
      new_granted[0] = new_granted[1];
      new_valid[1]   = 1'b0;
      new_granted[1] = 1'b0;
      new_prompt     = 1'b0;
    end

    if (take) begin
      if (!new_valid[0]) begin
        new_valid[0]   = 1'b1;
        new_slot[0]    = req_slot_q;
        new_next[0]    = req_beat_q + {8'd0, issue && pick_in};
        new_count[0]   = take_count;
        new_issued[0]  = {5'd0, issue && pick_in};
        new_granted[0] = grant_in;
        new_prompt     = grant_in && !entry_valid[0];
      end else begin
        new_valid[1]   = 1'b1;
        new_slot[1]    = req_slot_q;
        new_next[1]    = req_beat_q + {8'd0, issue && pick_in};
        new_count[1]   = take_count;
        new_issued[1]  = {5'd0, issue && pick_in};
        new_granted[1] = grant_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_slot    <= '0;
      entry_next    <= '0;
      entry_count   <= '0;
      entry_issued  <= '0;
      entry_granted <= '0;
      head_prompt   <= 1'b0;
    end else begin
      entry_valid   <= new_valid;
      entry_slot    <= new_slot;
      entry_next    <= new_next;
      entry_count   <= new_count;
      entry_issued  <= new_issued;
      entry_granted <= new_granted;
      head_prompt   <= new_prompt;
    end
  end

  // ready is low in reset and while both entries are held; the router's two credits keep a request
  // already on its way from finding the queue full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_ready <= 1'b0;
      ready_shown  <= 1'b0;
    end else begin
      rd_req_ready <= !(new_valid[0] && new_valid[1]);
      ready_shown  <= rd_req_ready;
    end
  end

  // return storage
  assign from_store = (stored != '0);
  assign out_beat   = from_store ? entry_beat[read_index] : beat_data;
  assign push       = beat_valid && !(send && !from_store);
  assign pop        = send && from_store;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] beat_q;

    assign entry_write = push && (write_index == INDEX_BITS'(i));

    swa_clkgate u_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        beat_q <= '0;
      else
        beat_q <= beat_data;
    end

    assign entry_beat[i] = beat_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      outstanding <= '0;
    end else begin
      if (push)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      stored      <= stored + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
      outstanding <= outstanding + 6'(issue) - 6'(send);
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst      <= 1'b0;
      burst_left <= '0;
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
      rd_data    <= '0;
    end else begin
      if (start) begin
        burst      <= (entry_count[0] != 6'd1);
        burst_left <= entry_count[0] - 6'd1;
      end else if (burst) begin
        burst      <= (burst_left != 6'd1);
        burst_left <= burst_left - 6'd1;
      end
      rd_valid <= send;
      rd_last  <= retire;
      if (send)
        rd_data <= out_beat;
    end
  end

  assign busy = (entry_valid != '0) || (outstanding != '0);

endmodule
