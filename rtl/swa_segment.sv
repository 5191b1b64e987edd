module swa_segment (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_fifo_n,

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
  input  logic         cam_started,
  input  logic         fifo_holding,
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
  logic        cam_fell;
  logic        abort_now;
  mode_t       mode;
  logic [3:0]  stop_timer;
  logic        processing;
  logic        flush_now;
  logic        flush_done;
  logic        lost_pending;
  logic        started_seen;
  logic        start_unseen;
  logic        frame_lost;
  logic        reset_open;
  logic        second_lost;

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
      enable_q    <= 1'b0;
      base_q      <= '0;
      blocks_q    <= '0;
      blk_ready_q <= 1'b0;
      rel_valid_q <= 1'b0;
      rel_slot_q  <= 1'b0;
      cam_live_d  <= 1'b0;
    end else begin
      enable_q    <= cfg_enable;
      base_q      <= cfg_lba_base;
      blocks_q    <= cfg_lba_blocks;
      blk_ready_q <= blk_ready;
      rel_valid_q <= rel_valid;
      rel_slot_q  <= rel_slot;
      cam_live_d  <= cam_live;
    end
  end

  // capture control
  assign cam_fell   = cam_live_d && !cam_live;
  assign processing = (mode == RUN) || (mode == STOP);
  assign flush_now  = (mode == STOP) && (stop_timer == 4'd0) && !closing;
  assign flush_done = (mode == FLUSH) && cam_live && !fifo_holding;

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

  // a capture reset clears this flop at once, so the capture side is not enabled before the drop is done
  always_ff @(posedge clk or negedge rst_fifo_n) begin
    if (!rst_fifo_n)
      cam_enable <= 1'b0;
    else
      cam_enable <= (mode == RUN) && enable_q && !cam_fell && !abort_now;
  end

  assign pack_run     = cam_live && processing && !flush_now;
  assign pack_discard = cam_live && !processing;
  assign pack_clear   = flush_now;

  // lost frames
  // At the end of a flush, a frame start that no first beat has taken up belongs to words that a capture
  // reset cleared before they reached the packer. Starts seen while idle belong to words discarded uncounted.
  assign start_unseen = cam_started != started_seen;
  assign frame_lost   = lost_pending || start_unseen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started_seen <= 1'b0;
    else if ((accept && !frame_open) || flush_done || (mode == IDLE))
      started_seen <= cam_started;
  end

  // A capture reset that finds a frame open can also clear the first words of the next frame, which then
  // shows as an unseen start at flush_done. That frame is counted two cycles after flush_done, once frame_next
  // has caught up with the first count. Disable and overflow drops count one frame at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_open <= 1'b0;
    else if ((mode == RUN) && cam_fell)
      reset_open <= 1'b1;
    else if (flush_now)
      reset_open <= reset_open && frame_open;
    else if (flush_done)
      reset_open <= reset_open && start_unseen;
    else if (mode == IDLE)
      reset_open <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_lost <= 1'b0;
    else
      second_lost <= reset_open && (mode == IDLE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending    <= 1'b0;
      sts_lost_frames <= '0;
    end else if (flush_now) begin
      lost_pending <= frame_open || pack_holding || fifo_holding;
    end else if (flush_done) begin
      lost_pending <= 1'b0;
      if (frame_lost)
        sts_lost_frames <= sts_lost_frames + 16'd1;
    end else if ((mode == FLUSH) && pack_pop) begin
      lost_pending <= 1'b1;
    end else if (second_lost) begin
      sts_lost_frames <= sts_lost_frames + 16'd1;
    end
  end

  // beats in
  assign beat_ready = processing && !flush_now && !closing && !write_valid && !crc_valid && !crc_busy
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

      if ((flush_done && frame_lost) || second_lost)
        frame <= frame_next;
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

  assign busy = (mode == STOP) || (mode == FLUSH) || fifo_holding || pack_holding || frame_open || write_valid
                || closing || blk_valid || (slot_held != 2'b00);

endmodule
