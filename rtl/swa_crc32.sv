module swa_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic         start,
  input  logic [127:0] data,
  input  logic [2:0]   words,
  output logic         busy,
  output logic [31:0]  crc
);

  // inputs that feed next-state bit j: state in bits 31:0, data above
  function automatic logic [159:0] crc_row(input int width, input int j);
    logic [159:0] row;
    logic [31:0]  state;
    logic         feedback;
    row = '0;
    for (int i = 0; i < 32 + width; i++) begin
      state = (i < 32) ? (32'd1 << i) : 32'd0;
      for (int b = 0; b < width; b++) begin
        feedback = state[0] ^ (i == b + 32);
        state    = state >> 1;
        if (feedback)
          state = state ^ 32'hEDB88320;
      end
      row[i] = state[j];
    end
    return row;
  endfunction

  logic [31:0]  state;
  logic [31:0]  base;
  logic [95:0]  rest;
  logic [1:0]   rest_count;
  logic [159:0] beat_in;
  logic [63:0]  word_in;
  logic [31:0]  beat_next;
  logic [31:0]  word_next;

  assign base    = start ? 32'hFFFFFFFF : state;
  assign beat_in = {data, base};
  assign word_in = valid ? {data[31:0], base} : {rest[31:0], state};

  for (genvar j = 0; j < 32; j++) begin : g_tree
    localparam logic [159:0] BEAT_ROW = crc_row(128, j);
    localparam logic [159:0] WORD_ROW = crc_row(32, j);

    assign beat_next[j] = ^(beat_in & BEAT_ROW);
    assign word_next[j] = ^(word_in & WORD_ROW[63:0]);
  end

  // a short beat is folded in one word per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= '1;
      rest       <= '0;
      rest_count <= '0;
    end else if (valid) begin
      if (words[2]) begin
        state <= beat_next;
      end else begin
        state      <= word_next;
        rest       <= data[127:32];
        rest_count <= words[1:0] - 2'd1;
      end
    end else if (rest_count != 2'd0) begin
      state      <= word_next;
      rest       <= rest >> 32;
      rest_count <= rest_count - 2'd1;
    end
  end

  assign busy = (rest_count != 2'd0);
  assign crc  = ~state;

endmodule
