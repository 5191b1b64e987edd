module swa_ahb (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [15:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic [31:0]         hrdata,
  output logic                hresp,

  // configuration
  output logic [3:0]          cfg_enable,
  output logic                cfg_run,
  output logic [63:18]        cfg_window,
  output logic [31:0]         cfg_nsid,
  output logic [3:0][47:0]    cfg_lba_base,
  output logic [3:0][23:0]    cfg_lba_blocks,
  output logic [47:0]         cfg_idx_base,
  output logic [23:0]         cfg_idx_blocks,
  output logic                flush_toggle,
  output logic [3:0]          cfg_wake,

  // status
  input  logic                cq_ready,
  input  logic [3:0]          overflow,
  input  logic [3:0]          active,
  input  logic [4:0]          tags_in_flight,
  input  logic [3:0]          stream_holds,
  input  logic                index_holds,
  input  logic [3:0][15:0]    lost_frames,
  input  logic [3:0][15:0]    lines,
  input  logic [3:0][31:0]    retired,
  input  logic [7:0]          errors_status,
  input  logic [7:0]          errors_unknown_tag,
  input  logic [7:0]          errors_cpl_addr
);

  localparam logic [5:0] REG_ID         = 6'd0;
  localparam logic [5:0] REG_CTRL       = 6'd1;
  localparam logic [5:0] REG_STATUS     = 6'd2;
  localparam logic [5:0] REG_WINDOW_LO  = 6'd4;
  localparam logic [5:0] REG_WINDOW_HI  = 6'd5;
  localparam logic [5:0] REG_NSID       = 6'd6;
  localparam logic [5:0] REG_IDX_LO     = 6'd24;
  localparam logic [5:0] REG_IDX_HI     = 6'd25;
  localparam logic [5:0] REG_IDX_BLOCKS = 6'd26;
  localparam logic [5:0] REG_ERRORS     = 6'd32;

  // mapped and writable words
  localparam logic [63:0] MAPPED   = 64'h0000_0001_F7FF_FF77;
  localparam logic [63:0] WRITABLE = 64'h0000_0000_0777_7772;

  // data phase state
  logic        data_write;
  logic        data_ok;
  logic [5:0]  data_index;
  logic        data_wait;
  logic        data_error;
  logic        commit;
  logic [63:0] read_select;
  logic        read_wait;
  logic [31:0] read_word;

  logic [3:0]       overflow_sticky;
  logic             busy;
  logic [3:0][15:0] stream_lost;
  logic [3:0][15:0] stream_lines;

  // control as it stands after a write completing now
  logic       ctrl_commit;
  logic [3:0] enable_next;
  logic       run_next;

  assign ctrl_commit = commit & (data_index == REG_CTRL);
  assign enable_next = ctrl_commit ? hwdata[3:0] : cfg_enable;
  assign run_next    = ctrl_commit ? hwdata[8] : cfg_run;

  // address decode
  // While the core is in reset, the data phase is held, and the transfer is decoded again from the stored
  // address when the reset ends.
  logic       start;
  logic       resume;
  logic [5:0] index;
  logic       index_ok;
  logic       index_write;
  logic       index_config;
  logic       index_stream;
  logic       index_ring;
  logic [1:0] index_n;
  logic       refused;
  logic       early;
  logic       bad;
  logic       read_ok;

  assign start        = hsel & htrans[1] & hready;
  assign resume       = data_wait & core_rst_n;
  assign index        = resume ? data_index : haddr[7:2];
  assign index_ok     = resume ? data_ok : (haddr[15:8] == 8'd0) && (haddr[1:0] == 2'd0) && (hsize == 3'd2);
  assign index_write  = resume ? data_write : hwrite;
  assign index_config = (index[5:2] == 4'd1) | (index[5:2] == 4'd6);
  assign index_ring   = (index[5:2] == 4'd6);
  assign index_stream = (index[5:3] == 3'd1) | (index[5:3] == 3'd2);
  assign index_n      = index[3:2] ^ 2'b10;
  // a closed half keeps the ring position it took at its close, so the index ring waits for it to retire
  assign refused      = (index_config & run_next) | (index_ring & index_holds)
                        | (index_stream & (enable_next[index_n] | stream_holds[index_n]));
  assign early        = (index == REG_ID) || (index == REG_STATUS);
  assign bad          = ~index_ok | ~MAPPED[index] | (index_write & (~WRITABLE[index] | refused));
  // a read needs no refusal term, which keeps the word select two gates shorter from haddr
  assign read_ok      = index_ok & MAPPED[index] & ~index_write;

  // read data
  // The address phase registers a one-hot word select. The first data phase cycle, a wait state, reads the
  // register file through it into read_word, which drives hrdata from a register. This keeps the wide mux off
  // both the haddr input and the hrdata output budget, and a write completing in the cycle before is already
  // in its register.
  logic [63:0][31:0] file_view;
  logic [63:0][31:0] file_term;

  for (genvar w = 0; w < 64; w++) begin : g_word
    if (w == REG_ID) begin : g_id
      assign file_view[w] = 32'h5357_4131;
    end else if (w == REG_CTRL) begin : g_ctrl
      assign file_view[w] = {23'd0, cfg_run, 4'd0, cfg_enable};
    end else if (w == REG_STATUS) begin : g_status
      assign file_view[w] = {11'd0, tags_in_flight, 3'd0, busy, active, overflow_sticky, 3'd0, cq_ready};
    end else if (w == REG_WINDOW_LO) begin : g_window_lo
      assign file_view[w] = {cfg_window[31:18], 18'd0};
    end else if (w == REG_WINDOW_HI) begin : g_window_hi
      assign file_view[w] = cfg_window[63:32];
    end else if (w == REG_NSID) begin : g_nsid
      assign file_view[w] = cfg_nsid;
    end else if (w >= 8 && w < 24 && w % 4 == 0) begin : g_base_lo
      assign file_view[w] = cfg_lba_base[(w - 8) / 4][31:0];
    end else if (w >= 8 && w < 24 && w % 4 == 1) begin : g_base_hi
      assign file_view[w] = {16'd0, cfg_lba_base[(w - 8) / 4][47:32]};
    end else if (w >= 8 && w < 24 && w % 4 == 2) begin : g_blocks
      assign file_view[w] = {8'd0, cfg_lba_blocks[(w - 8) / 4]};
    end else if (w >= 8 && w < 24) begin : g_counts
      assign file_view[w] = {stream_lines[(w - 8) / 4], stream_lost[(w - 8) / 4]};
    end else if (w == REG_IDX_LO) begin : g_idx_lo
      assign file_view[w] = cfg_idx_base[31:0];
    end else if (w == REG_IDX_HI) begin : g_idx_hi
      assign file_view[w] = {16'd0, cfg_idx_base[47:32]};
    end else if (w == REG_IDX_BLOCKS) begin : g_idx_blocks
      assign file_view[w] = {8'd0, cfg_idx_blocks};
    end else if (w >= 28 && w < 32) begin : g_retired
      assign file_view[w] = retired[w - 28];
    end else if (w == REG_ERRORS) begin : g_errors
      assign file_view[w] = {8'd0, errors_cpl_addr, errors_unknown_tag, errors_status};
    end else begin : g_unmapped
      assign file_view[w] = '0;
    end

    assign file_term[w] = {32{read_select[w]}} & file_view[w];
  end

  logic [31:0] file_word;

  always_comb begin
    file_word = '0;
    for (int w = 0; w < 64; w++) begin
      file_word = file_word | file_term[w];
    end
  end

  assign hrdata = read_word;

  // front end, on the fabric reset
  logic decide;
  logic hold;

  assign hold   = start & ~core_rst_n & ~early;
  assign decide = (start & ~hold) | resume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      read_select <= '0;
      read_wait   <= 1'b0;
      read_word   <= '0;
      data_write  <= 1'b0;
      data_ok     <= 1'b0;
      data_index  <= '0;
      data_wait   <= 1'b0;
      data_error  <= 1'b0;
      commit      <= 1'b0;
    end else begin
      commit    <= decide & ~bad & index_write;
      read_wait <= decide & read_ok;
      if (read_wait) begin
        read_word <= file_word;
      end
      for (int w = 0; w < 64; w++) begin
        read_select[w] <= decide & read_ok & (index == 6'(w));
      end
      // The address phase is taken in every cycle in which the slave is ready, which includes every start,
      // so that the clock gate of these registers is enabled by hreadyout and not by the AHB inputs. They are
      // read only under commit or resume.
      if (hreadyout) begin
        data_write <= hwrite;
        data_ok    <= (haddr[15:8] == 8'd0) && (haddr[1:0] == 2'd0) && (hsize == 3'd2);
        data_index <= haddr[7:2];
      end
      if (data_error) begin
        data_error <= 1'b0;
        hreadyout  <= 1'b1;
      end else if (read_wait) begin
        hreadyout <= 1'b1;
      end else if (hold) begin
        data_wait <= 1'b1;
        hreadyout <= 1'b0;
        hresp     <= 1'b0;
      end else if (decide && bad) begin
        data_wait  <= 1'b0;
        data_error <= 1'b1;
        hreadyout  <= 1'b0;
        hresp      <= 1'b1;
      end else if (decide) begin
        data_wait <= 1'b0;
        hreadyout <= index_write;
        hresp     <= 1'b0;
      end else if (hreadyout) begin
        hresp <= 1'b0;
      end
    end
  end

  // register file gate
  // The counter copies take their source in every cycle in which it differs, which gives the same copy as a
  // free-running register. The gate's enable comes only from registers, since the address phase from the
  // AHB inputs arrived 1.2 ns after the gate's clock.
  logic test_en;
  logic copy_changed;
  logic file_on;
  logic file_clk;

  assign test_en      = test_mode | scan_en;
  assign copy_changed = (lost_frames != stream_lost) | (lines != stream_lines);
  assign file_on      = commit | (|cfg_wake) | copy_changed;

  swa_clkgate u_file_gate (
    .clk     (clk),
    .en      (file_on),
    .test_en (test_en),
    .gclk    (file_clk)
  );

  // register file, on the internal core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_window      <= '0;
      cfg_nsid        <= 32'd1;
      cfg_idx_base    <= '0;
      cfg_idx_blocks  <= 24'd1;
      overflow_sticky <= '0;
    end else begin
      overflow_sticky <= overflow_sticky | overflow;
      if (commit) begin
        case (data_index)
          REG_WINDOW_LO: cfg_window[31:18] <= hwdata[31:18];
          REG_WINDOW_HI: cfg_window[63:32] <= hwdata;
          REG_NSID: cfg_nsid <= hwdata;
          REG_IDX_LO: cfg_idx_base[31:0] <= hwdata;
          REG_IDX_HI: cfg_idx_base[47:32] <= hwdata[15:0];
          REG_IDX_BLOCKS: cfg_idx_blocks <= hwdata[23:0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge file_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable   <= '0;
      cfg_run      <= 1'b0;
      flush_toggle <= 1'b0;
      stream_lost  <= '0;
      stream_lines <= '0;
    end else begin
      stream_lost  <= lost_frames;
      stream_lines <= lines;
      if (ctrl_commit) begin
        cfg_enable <= hwdata[3:0];
        cfg_run    <= hwdata[8];
        if (hwdata[16]) begin
          flush_toggle <= ~flush_toggle;
        end
      end
    end
  end

  // busy
  // A cleared enable bit reaches the partition's busy at the top up to seven cycles later when that
  // partition's clock has to wake first, so busy is held over that time.
  localparam logic [3:0] DISABLE_HOLD = 4'd8;

  logic [3:0] disable_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      disable_hold <= '0;
    end else if (|cfg_enable) begin
      disable_hold <= DISABLE_HOLD;
    end else if (disable_hold != '0) begin
      disable_hold <= disable_hold - 4'd1;
    end
  end

  assign busy = (|cfg_enable) | (disable_hold != '0) | (|stream_holds) | index_holds;

  // stream rings
  for (genvar n = 0; n < 4; n++) begin : g_stream
    logic [47:0] lba_base;
    logic [23:0] lba_blocks;
    logic        wake;
    logic        hit;

    assign hit = commit & (data_index[5:2] == 4'(n + 2));

    always_ff @(posedge file_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        wake <= 1'b0;
      end else begin
        wake <= hit | ctrl_commit;
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lba_base   <= '0;
        lba_blocks <= 24'd1;
      end else begin
        if (hit && data_index[1:0] == 2'd0) begin
          lba_base[31:0] <= hwdata;
        end
        if (hit && data_index[1:0] == 2'd1) begin
          lba_base[47:32] <= hwdata[15:0];
        end
        if (hit && data_index[1:0] == 2'd2) begin
          lba_blocks <= hwdata[23:0];
        end
      end
    end

    assign cfg_lba_base[n]   = lba_base;
    assign cfg_lba_blocks[n] = lba_blocks;
    assign cfg_wake[n]       = wake;
  end

endmodule
