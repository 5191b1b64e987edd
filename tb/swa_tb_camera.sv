`timescale 1ns / 1ps

module swa_tb_camera #(
  parameter int Id = 0
) (
  input  logic        clk,
  output logic        rst_n,
  output logic [31:0] data,
  output logic        valid,
  output logic        eol,
  output logic        eof
);

  import swa_model::*;
  import swa_tb_env::*;

  // an eof this close to a reset or enable change could go either way
  localparam int Settle = 16;

  // cycles kept clear after a capture reset, which a run may shorten to test how soon capture is ready again
  int reset_settle = Settle;

  // gap > 0 gives the frame line blanking: after each line but the last, camN_valid stays low for 1, 2, ...,
  // gap cycles in turn, then 1 again
  typedef struct {
    int words;
    int line;
    int blank;
    bit measure;
    int gap;
  } frame_t;

  frame_t plan[$];
  bit in_frame = 0;
  int position = 0;
  int blank_left = 0;
  int gap_left = 0;
  int gaps = 0;
  frame_t frame;
  logic [31:0] seed = 0;
  longint serial = 0;
  longint cycle = 0;

  bit enabled = 0;
  bit armed = 0;

  // frame position as the capture side follows it: unknown after a capture reset until an eof
  bit known = 0;
  bit at_start = 0;
  bit in_reset = 1;
  int settle = Settle;
  int words_accepted = 0;
  int words_dropped = 0;

  // reset driver: low from the first edge until released
  int reset_hold = 1;
  bit reset_release = 0;
  int releases = 0;

  // throughput window: camera cycles of measured frames, and the words accepted in them
  bit port_measure = 0;
  int window_cycles = 0;
  int window_words = 0;

  function automatic void add_frame(int words, int line, int blank, bit measure, int gap = 0);
    frame_t entry;
    entry.words = words;
    entry.line = line;
    entry.blank = blank;
    entry.measure = measure;
    entry.gap = gap;
    plan.push_back(entry);
  endfunction

  function automatic void release_reset();
    reset_release = 1;
  endfunction

  function automatic void pulse_reset(int length);
    reset_hold = length;
    reset_release = 1;
  endfunction

  // low from the next edge until release_reset
  function automatic void hold_reset();
    reset_hold = 1;
    reset_release = 0;
  endfunction

  // asserted at once, between camera edges, and released after length edges
  function automatic void reset_now(int length);
    rst_n = 1'b0;
    reset_hold = length;
    reset_release = 1;
  endfunction

  function automatic void set_enable(bit on);
    if (!on && enabled) begin
      void'(streams[Id].drop_frame());
      streams[Id].dropping = 0;
    end
    if (!on)
      armed = 0;
    enabled = on;
    settle = Settle;
  endfunction

  // the core reset clears CTRL and the stream's state, but not the frame position
  function automatic void core_reset();
    enabled = 0;
    armed = 0;
    settle = Settle;
  endfunction

  function automatic bit idle();
    return !in_frame && blank_left == 0 && plan.size() == 0;
  endfunction

  // camera cycles of the line gaps of a frame from word from on, given the gaps already made
  function automatic int gap_cycles(frame_t entry, int from, int made);
    int total = 0;
    if (entry.gap <= 0 || entry.line <= 0)
      return 0;
    for (int end_word = (from / entry.line + 1) * entry.line; end_word < entry.words; end_word += entry.line) begin
      total += 1 + made % entry.gap;
      made++;
    end
    return total;
  endfunction

  // camera cycles until the next eof leaves the port
  function automatic int cycles_to_eof();
    if (in_frame)
      return frame.words - position + gap_left + gap_cycles(frame, position, gaps);
    if (plan.size() > 0)
      return blank_left + plan[0].words + gap_cycles(plan[0], 0, 0);
    return 1 << 30;
  endfunction

  // camera cycles until the first word of the next frame
  function automatic int cycles_to_start();
    if (in_frame && plan.size() > 0)
      return frame.words - position + gap_left + gap_cycles(frame, position, gaps) + frame.blank;
    if (!in_frame && plan.size() > 0)
      return blank_left;
    return 1 << 30;
  endfunction

  // words of the frame on the port so far, and its length
  function automatic int frame_position();
    return in_frame ? position : 0;
  endfunction

  function automatic int frame_words();
    return in_frame ? frame.words : 0;
  endfunction

  // mid-frame, at least margin words past the start of the frame and before its eof
  function automatic bit streaming(int margin);
    return in_frame && position >= margin && frame.words - position >= margin;
  endfunction

  function automatic int block_words();
    if (streams[Id].current == null)
      return 0;
    return streams[Id].current.words.size();
  endfunction

  always @(negedge rst_n) begin
    in_reset = 1;
    armed = 0;
    known = 0;
    at_start = 0;
    settle = reset_settle;
    if (streams[Id] != null) begin
      streams[Id].capture_reset();
      if (enabled && streams[Id].drop_frame())
        note($sformatf("camera %0d: reset dropped a frame in progress", Id));
    end
  end

  always @(posedge clk) begin
    cycle++;

    // the word on the port during the cycle that ends here
    if (rst_n)
      in_reset = 0;
    if (valid && port_measure)
      window_cycles++;
    if (valid && !in_reset) begin
      if (!armed && enabled && at_start) begin
        if (settle > 0)
          fail($sformatf("camera %0d: bench scenario starts a frame %0d cycles too soon after an enable change or reset",
                         Id, settle));
        armed = 1;
      end
      if (armed) begin
        if (eof && frame.words % BlockWords != 0 && frame.blank < MinBlank && plan.size() > 0)
          fail($sformatf("camera %0d: bench scenario stores a frame that ends mid-block and follows it with a blank of %0d cycles, below the minimum of %0d",
                         Id, frame.blank, MinBlank));
        streams[Id].push(data, eol, eof, cycle);
        words_accepted++;
        if (port_measure)
          window_words++;
      end else begin
        words_dropped++;
        if (eof && settle > 0)
          fail($sformatf("camera %0d: bench scenario puts an eof %0d cycles too soon after a reset or enable change",
                         Id, settle));
      end
      known = known || eof;
      at_start = known && eof;
    end
    if (!in_reset && settle > 0)
      settle--;

    if (reset_hold > 0) begin
      rst_n <= 1'b0;
      if (reset_release)
        reset_hold--;
    end else if (reset_release) begin
      rst_n <= 1'b1;
      reset_release = 0;
      releases++;
    end

    // next word
    if (!in_frame && blank_left == 0 && plan.size() > 0) begin
      frame = plan.pop_front();
      in_frame = 1;
      position = 0;
      gap_left = 0;
      gaps = 0;
    end
    if (in_frame && gap_left > 0) begin
      // line blanking inside the frame
      data <= $urandom();
      valid <= 1'b0;
      eol <= 1'($urandom_range(0, 1));
      eof <= 1'($urandom_range(0, 1));
      gap_left--;
    end else if (in_frame) begin
      data <= camera_word(seed, Id, serial);
      valid <= 1'b1;
      eol <= (position + 1) % frame.line == 0 || position + 1 == frame.words;
      eof <= position + 1 == frame.words;
      port_measure = frame.measure;
      last_word[Id] = $realtime;
      serial++;
      position++;
      if (position == frame.words) begin
        in_frame = 0;
        blank_left = frame.blank;
      end else if (frame.gap > 0 && position % frame.line == 0) begin
        gap_left = 1 + gaps % frame.gap;
        gaps++;
      end
    end else begin
      // junk on the data lines while valid is low
      data <= $urandom();
      valid <= 1'b0;
      eol <= 1'($urandom_range(0, 1));
      eof <= 1'($urandom_range(0, 1));
      port_measure = 0;
      if (blank_left > 0)
        blank_left--;
    end
  end

  initial begin
    rst_n = 1;
    data = 0;
    valid = 0;
    eol = 0;
    eof = 0;
  end

endmodule
