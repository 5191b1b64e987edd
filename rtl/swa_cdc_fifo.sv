module swa_cdc_fifo (
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic        write,
  input  logic [34:0] write_word,
  output logic        full,

  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [2:0]       pop,
  output logic [2:0]       out_count,
  output logic [3:0][34:0] out_word,
  output logic             holding,
  output logic [5:0]       level,

  input  logic        test_en
);

  logic [5:0]  write_bin;
  logic [5:0]  write_next;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray_cam;
  logic [3:0][7:0][34:0] bank_word;

  logic [5:0]  read_bin;
  logic [5:0]  read_shown;
  logic [5:0]  shown_next;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_core;
  logic [5:0]  write_bin_core;
  logic [5:0]  stored;
  logic [3:0][34:0] head_word;

  // write side
  assign write_next = write_bin + 6'd1;
  assign full       = (write_gray == {~read_gray_cam[5:4], read_gray_cam[3:0]});

  always_ff @(posedge clk_cam or negedge rst_cam_n) begin
    if (!rst_cam_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage, entry i in bank i mod 4, one clock gate per entry
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [34:0] word_q;

    assign entry_write = write && (write_bin[4:0] == 5'(i));

    swa_clkgate u_gate (
      .clk     (clk_cam),
      .en      (entry_write),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_cam_n) begin
      if (!rst_cam_n)
        word_q <= '0;
      else
        word_q <= write_word;
    end

    assign bank_word[i % 4][i / 4] = word_q;
  end

  // pointer crossings
  for (genvar i = 0; i < 6; i++) begin : g_sync
    swa_sync u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    swa_sync u_read_sync (
      .clk   (clk_cam),
      .rst_n (rst_cam_n),
      .d     (read_gray[i]),
      .q     (read_gray_cam[i])
    );
  end

  // read side: the four oldest words, one from each bank
  for (genvar i = 0; i < 6; i++) begin : g_binary
    assign write_bin_core[i] = ^(write_gray_core >> i);
  end

  for (genvar b = 0; b < 4; b++) begin : g_head
    logic [2:0] row;

    assign row = read_bin[4:2] + {2'b00, (2'(b) < read_bin[1:0])};

    always_comb begin
      head_word[b] = '0;
      for (int r = 0; r < 8; r++)
        head_word[b] = head_word[b] | (bank_word[b][r] & {35{row == 3'(r)}});
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    always_comb begin
      out_word[k] = '0;
      for (int b = 0; b < 4; b++)
        out_word[k] = out_word[k] | (head_word[b] & {35{read_bin[1:0] + 2'(k) == 2'(b)}});
    end
  end

  assign stored    = write_bin_core - read_bin;
  assign out_count = (stored >= 6'd4) ? 3'd4 : stored[2:0];
  assign holding   = (stored != 6'd0);

  // The pointer shown to the capture side follows read_bin one word per cycle, so its Gray code changes by
  // one bit at a time. Behind read_bin it only shows less room, and since it gains on any camera rate the
  // capture side never sees more words than the FIFO held at some earlier cycle.
  assign shown_next = read_shown + {5'd0, (read_shown != read_bin)};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin   <= '0;
      read_shown <= '0;
      read_gray  <= '0;
      level      <= '0;
    end else begin
      read_bin   <= read_bin + {3'd0, pop};
      read_shown <= shown_next;
      read_gray  <= shown_next ^ (shown_next >> 1);
      level      <= stored;
    end
  end

endmodule
