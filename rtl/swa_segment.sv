module swa_segment (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_live_n,

  input  logic         cfg_enable,
  input  logic [47:0]  cfg_lba_base,
  input  logic [23:0]  cfg_lba_blocks,
  output logic [15:0]  sts_lost_frames,
  output logic [15:0]  sts_lines,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_slot,
  output logic [47:0]  blk_lba,
  output logic [31:0]  blk_frame,
  output logic         blk_last,
  output logic [13:0]  blk_bytes,
  output logic [31:0]  blk_crc,
  input  logic         rel_valid,
  input  logic         rel_slot,

  input  logic         cam_live,
  input  logic         cam_storing,
  input  logic         fifo_holding,
  input  logic         fifo_end,
  output logic         cam_enable,
  output logic         pack_run,
  output logic         pack_discard,
  output logic         pack_clear,
  input  logic         pack_abort,
  input  logic         pack_pop,
  input  logic         pack_holding,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [2:0]   beat_words,
  input  logic         beat_eof,
  input  logic [2:0]   beat_lines,
  output logic         beat_ready,

  output logic         crc_valid,
  output logic         crc_start,
  output logic [2:0]   crc_words,
  input  logic         crc_busy,
  input  logic [31:0]  crc_value,

  output logic         write_valid,
  output logic         write_slot,
  output logic [8:0]   write_beat,
  output logic [127:0] write_data,
  input  logic         write_grant,
  output logic [1:0]   limit_open,
  output logic [1:0]   limit_close,
  output logic [1:0]   limit_free,
  output logic [9:0]   limit_beats,

  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    STOP  = 2'd2,
    FLUSH = 2'd3
  } mode_t;

  // input registers
  logic        enable_q;
  logic [47:0] base_q;
  logic [23:0] blocks_q;
  logic        blk_ready_q;
  logic        rel_valid_q;
  logic        rel_slot_q;

  logic        cam_live_d;
  logic        cam_storing_d;
  logic        cam_fell;
  logic        abort_now;
  mode_t       mode;
  logic [3:0]  stop_timer;
  logic        processing;
  logic        flush_now;
  logic        flush_done;
  logic        drop_reset;
  logic        capture_wait;
  logic        reset_now;
  logic        word_open;
  logic        open_counted;
  logic        lost_once;
  logic        pack_ends;
  logic        flush_first;
  logic        reset_open;
  logic [1:0]  drop_frames;
  logic [1:0]  drop_lost;

  logic        slot;
  logic [1:0]  slot_held;
  logic [9:0]  beat_count;
  logic [11:0] word_count;
  logic        closing;
  logic        close_last;
  logic        close_ready;
  logic        frame_open;
  logic [15:0] line_count;
  logic [31:0] frame;
  logic [31:0] frame_next;
  logic [23:0] ring_index;
  logic        ring_over;
  logic [23:0] ring_position;
  logic [23:0] ring_step;
  logic [28:0] ring_low;
  logic [19:0] ring_high;
  logic [47:0] ring_lba;
  logic        accept;
  logic        release_held;
  logic        valid_shown;
  logic        taken_last;
  logic        taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      base_q        <= '0;
      blocks_q      <= '0;
      blk_ready_q   <= 1'b0;
      rel_valid_q   <= 1'b0;
      rel_slot_q    <= 1'b0;
      cam_live_d    <= 1'b0;
      cam_storing_d <= 1'b0;
    end else begin
      enable_q      <= cfg_enable;
      base_q        <= cfg_lba_base;
      blocks_q      <= cfg_lba_blocks;
      blk_ready_q   <= blk_ready;
      rel_valid_q   <= rel_valid;
      rel_slot_q    <= rel_slot;
      cam_live_d    <= cam_live;
      cam_storing_d <= cam_storing;
    end
  end

  // capture control
  // After a capture reset the flush also waits for the capture side to report enable low, one cycle more
  // for the write pointer's own synchronizer, so that every word written before the reset took effect there
  // is discarded by this drop.
  assign cam_fell   = cam_live_d && !cam_live;
  assign processing = (mode == RUN) || (mode == STOP);
  assign flush_now  = (mode == STOP) && (stop_timer == 4'd0) && !closing;
  assign flush_done = (mode == FLUSH) && cam_live && !fifo_holding && !(drop_reset && (cam_storing || cam_storing_d));

  // an abort marker drops the frame once every word ahead of it has left the packer
  assign abort_now  = (mode == RUN) && pack_abort && !beat_valid;

  // after enable falls, words already past the capture side take up to 16 cycles to show in the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= IDLE;
      stop_timer <= '0;
    end else begin
      case (mode)
        IDLE: begin
          if (enable_q)
            mode <= RUN;
        end
        RUN: begin
          if (!enable_q || cam_fell || abort_now) begin
            mode       <= STOP;
            stop_timer <= (cam_fell || abort_now) ? 4'd0 : 4'd15;
          end
        end
        STOP: begin
          if (cam_fell)
            stop_timer <= 4'd0;
          else if (stop_timer != 4'd0)
            stop_timer <= stop_timer - 4'd1;
          if (flush_now)
            mode <= FLUSH;
        end
        default: begin
          if (flush_done)
            mode <= IDLE;
        end
      endcase
    end
  end

  // The capture reset clears this flop at once, also while clk_core is gated, so the capture side stops
  // storing and cannot start again before the drop is done. Only u_enable_sync in the capture domain reads it.
  always_ff @(posedge clk or negedge rst_live_n) begin
    if (!rst_live_n)
      cam_enable <= 1'b0;
    else
      cam_enable <= (mode == RUN) && enable_q && !cam_fell && !abort_now;
  end

  assign pack_run     = cam_live && processing && !flush_now;
  assign pack_discard = !processing;
  assign pack_clear   = flush_now;

  // lost frames
  // A drop discards every stored word, so it sees each frame that it drops: a frame whose last beat waits in
  // the packer, the frame open after the words already popped (word_open), and every frame whose first word
  // the flush pops. Each takes a frame number. A capture reset counts each in LOST, the other drops the first.
  assign reset_now   = drop_reset || cam_fell;
  assign pack_ends   = beat_valid && beat_eof;
  // The flush pops a word whenever the FIFO holds one, so fifo_holding stands for the pop here and keeps the
  // packer's beat logic off the path into the frame and LOST counts.
  assign flush_first = (mode == FLUSH) && fifo_holding && !word_open;
  assign reset_open  = (mode == FLUSH) && cam_fell && !drop_reset && word_open && !open_counted && fifo_holding;

  always_comb begin
    drop_frames = '0;
    drop_lost   = '0;
    if (flush_now) begin
      drop_frames = {1'b0, pack_ends} + {1'b0, word_open};
      drop_lost   = reset_now ? drop_frames : {1'b0, pack_ends || word_open};
    end else if (flush_first) begin
      drop_frames = 2'd1;
      drop_lost   = {1'b0, reset_now || !lost_once};
    end
    if (reset_open)
      drop_lost = drop_lost + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_reset   <= 1'b0;
      word_open    <= 1'b0;
      open_counted <= 1'b0;
      lost_once    <= 1'b0;
    end else begin
      if (mode == IDLE || (mode == RUN && !cam_fell))
        drop_reset <= 1'b0;
      else if (cam_fell)
        drop_reset <= 1'b1;

      if (mode == IDLE)
        word_open <= 1'b0;
      else if (pack_pop)
        word_open <= !fifo_end;

      if (processing && !flush_now)
        lost_once <= 1'b0;
      else if (drop_lost != 2'd0)
        lost_once <= 1'b1;

      if (flush_now)
        open_counted <= word_open && (reset_now || !pack_ends);
      else if (flush_first)
        open_counted <= reset_now || !lost_once;
      else if (reset_open)
        open_counted <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sts_lost_frames <= '0;
    else if (drop_lost != 2'd0)
      sts_lost_frames <= sts_lost_frames + {14'd0, drop_lost};
  end

  // beats in
  // A beat can follow into the write register as the one before leaves it. The crc takes that one from the
  // register in the same cycle, and a short beat always closes the block, so it never has a beat behind it.
  assign beat_ready = processing && !flush_now && !closing && (!write_valid || write_grant) && !crc_busy
                      && !slot_held[slot];
  assign accept     = beat_valid && beat_ready;

  // the crc folds the beat from the write register a cycle after it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_start <= 1'b0;
      crc_words <= '0;
    end else begin
      crc_valid <= accept;
      if (accept) begin
        crc_start <= (beat_count == 10'd0);
        crc_words <= beat_words;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot  <= 1'b0;
      write_beat  <= '0;
      write_data  <= '0;
    end else if (flush_now) begin
      write_valid <= 1'b0;
    end else if (accept) begin
      write_valid <= 1'b1;
      write_slot  <= slot;
      write_beat  <= beat_count[8:0];
      write_data  <= beat_data;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  // the block closes once its last beat is in the macros and its crc is complete
  assign close_ready  = closing && !write_valid && !crc_valid && !crc_busy && !blk_valid;
  assign release_held = rel_valid_q && slot_held[rel_slot_q];

  for (genvar s = 0; s < 2; s++) begin : g_limit
    assign limit_open[s]  = accept && (beat_count == 10'd0) && (slot == s);
    assign limit_close[s] = close_ready && (slot == s);
    assign limit_free[s]  = (release_held && (rel_slot_q == s)) || (flush_now && (beat_count != 10'd0) && (slot == s));
  end

  assign limit_beats = beat_count;

  // a ring shortened below the index puts the next block at position 0
  assign ring_position = ring_over ? '0 : ring_index;
  assign ring_step     = ring_position + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= 1'b0;
      slot_held  <= '0;
      beat_count <= '0;
      word_count <= '0;
      closing    <= 1'b0;
      close_last <= 1'b0;
      frame_open <= 1'b0;
      line_count <= '0;
      sts_lines  <= '0;
      frame      <= '0;
      frame_next <= 32'd1;
      ring_index <= '0;
      ring_over  <= 1'b0;
      ring_low   <= '0;
      ring_high  <= '0;
      ring_lba   <= '0;
    end else begin
      // The lba add and the frame increment are registered ahead, since a close comes at least three cycles
      // after the index or the frame moves. The length compare is registered too, and a close clears it
      // because the index it leaves is always inside the ring.
      ring_over <= (ring_index >= blocks_q);
      ring_low  <= {1'b0, base_q[27:0]} + {1'b0, ring_position, 4'd0};
      ring_high <= base_q[47:28];
      ring_lba  <= {ring_high + {19'd0, ring_low[28]}, ring_low[27:0]};
      frame_next <= frame + 32'd1;

      if (release_held)
        slot_held[rel_slot_q] <= 1'b0;

      if (flush_now) begin
        beat_count <= '0;
        word_count <= '0;
        frame_open <= 1'b0;
        line_count <= '0;
      end else if (accept) begin
        beat_count <= beat_count + 10'd1;
        word_count <= word_count + {9'd0, beat_words};
        frame_open <= !beat_eof;
        if (beat_eof) begin
          sts_lines  <= line_count + {13'd0, beat_lines};
          line_count <= '0;
        end else begin
          line_count <= line_count + {13'd0, beat_lines};
        end
        if (beat_eof || (beat_count == 10'd511)) begin
          closing    <= 1'b1;
          close_last <= beat_eof;
        end
      end else if (close_ready) begin
        slot_held[slot] <= 1'b1;
        slot            <= !slot;
        beat_count      <= '0;
        word_count      <= '0;
        closing         <= 1'b0;
        ring_index      <= (ring_step >= blocks_q) ? '0 : ring_step;
        ring_over       <= 1'b0;
        if (close_last)
          frame <= frame_next;
      end

      if (drop_frames != 2'd0)
        frame <= frame + {30'd0, drop_frames};
    end
  end

  // announcement: blk_ready is seen a cycle late, so the cycle after a take still shows the same block and is ignored
  assign taken = blk_ready_q && valid_shown && !taken_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid   <= 1'b0;
      blk_slot    <= 1'b0;
      blk_lba     <= '0;
      blk_frame   <= '0;
      blk_last    <= 1'b0;
      blk_bytes   <= '0;
      blk_crc     <= '0;
      valid_shown <= 1'b0;
      taken_last  <= 1'b0;
    end else begin
      valid_shown <= blk_valid;
      taken_last  <= taken;
      if (taken) begin
        blk_valid <= 1'b0;
      end else if (close_ready) begin
        blk_valid <= 1'b1;
        blk_slot  <= slot;
        blk_lba   <= ring_lba;
        blk_frame <= frame;
        blk_last  <= close_last;
        blk_bytes <= {word_count, 2'b00};
        blk_crc   <= crc_value;
      end
    end
  end

  // A drop whose words are all discarded and that waits only for the capture side, for the end of a capture
  // reset or for capture clock edges, holds no word or block. It does not count as busy, so a stopped camera
  // or one held in reset cannot hold STATUS.busy or the ring registers. A reset held since before the enable
  // gives no cam_fell and so leaves drop_reset low, hence the separate cam_live term.
  assign capture_wait = (mode == FLUSH) && !fifo_holding && !pack_holding
                        && (!cam_live || (drop_reset && (cam_storing || cam_storing_d)));

  assign busy = (mode == STOP) || ((mode == FLUSH) && !capture_wait) || fifo_holding || pack_holding || frame_open
                || write_valid || closing || blk_valid || (slot_held != 2'b00);

endmodule
