module swa_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             discard,
  input  logic             clear,

  input  logic [2:0]       word_count,
  input  logic [3:0][34:0] word,
  output logic [2:0]       pop,
  output logic             pop_end,
  output logic             abort,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_words,
  output logic         beat_eof,
  output logic [2:0]   beat_lines,
  input  logic         beat_ready,

  output logic         holding
);

  logic [3:0]       present;
  logic [3:0]       ends;
  logic [3:0]       marks;
  logic [3:0]       member;
  logic [2:0]       size;
  logic             whole;
  logic             take;
  logic [3:0][31:0] words;
  logic [2:0]       lines;

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign present[k] = (word_count > 3'(k));
    assign ends[k]    = present[k] && word[k][33] && !word[k][34];
    assign marks[k]   = present[k] && word[k][34];
  end

  // a beat is the next four words, or fewer through the end of the frame
  assign size   = ends[0] ? 3'd1 : ends[1] ? 3'd2 : ends[2] ? 3'd3 : 3'd4;
  assign member = ends[0] ? 4'b0001 : ends[1] ? 4'b0011 : ends[2] ? 4'b0111 : 4'b1111;

  // an abort marker is never packed, and the words ahead of it wait in the FIFO until the segment drops them
  assign abort = (marks & member) != 4'd0;
  assign whole = (word_count >= size) && !abort;
  assign take  = whole && run && (!beat_valid || beat_ready);

  // a drop discards one word per cycle
  assign pop     = take ? size : {2'b00, discard && present[0]};
  assign pop_end = take ? (ends & member) != 4'd0 : word[0][33] || word[0][34];

  // zero padding after the frame's last word
  for (genvar k = 0; k < 4; k++) begin : g_pad
    assign words[k] = member[k] ? word[k][31:0] : '0;
  end

  assign lines = {2'b00, member[0] && word[0][32]} + {2'b00, member[1] && word[1][32]}
               + {2'b00, member[2] && word[2][32]} + {2'b00, member[3] && word[3][32]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_words <= '0;
      beat_eof   <= 1'b0;
      beat_lines <= '0;
    end else if (clear) begin
      beat_valid <= 1'b0;
    end else if (take) begin
      beat_valid <= 1'b1;
      beat_data  <= words;
      beat_words <= size;
      beat_eof   <= (ends & member) != 4'd0;
      beat_lines <= lines;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  assign holding = beat_valid;

endmodule
