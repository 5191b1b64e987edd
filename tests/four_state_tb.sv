`timescale 1ns / 1ps

module four_state_tb;

  // clocks, camera edges kept off the core edges
  logic clk_core = 0;
  logic [3:0] clk_cam = 0;

  always #4.85 clk_core = ~clk_core;

  for (genvar n = 0; n < 4; n++) begin : g_camera_clock
    initial begin
      #(1.001 + 1.228 * n);
      forever #6.734 clk_cam[n] = ~clk_cam[n];
    end
  end

  // ports
  logic         rst_core_n = 0;
  logic [3:0]   rst_cam_n = 0;
  logic         ahb_hsel = 0;
  logic [15:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic [31:0]  cam_data [4];
  logic [3:0]   cam_valid = 0;
  logic [3:0]   cam_eol = 0;
  logic [3:0]   cam_eof = 0;
  logic         fetch_req_valid = 0;
  wire          fetch_req_ready;
  logic [17:4]  fetch_req_addr = 0;
  logic [5:0]   fetch_req_beats = 0;
  logic [7:0]   fetch_req_tag = 0;
  wire          fetch_rsp_valid;
  wire  [127:0] fetch_rsp_data;
  wire  [7:0]   fetch_rsp_tag;
  wire          fetch_rsp_last;
  wire          fetch_rsp_error;
  logic         cpl_valid = 0;
  wire          cpl_ready;
  logic [17:4]  cpl_addr = 0;
  logic [127:0] cpl_data = 0;
  wire          db_valid;
  wire          db_cq;
  wire  [15:0]  db_value;
  wire  [47:0]  scan_out;

  initial begin
    for (int n = 0; n < 4; n++)
      cam_data[n] = 0;
  end

  swa_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .clk_cam0        (clk_cam[0]),
    .rst_cam0_n      (rst_cam_n[0]),
    .cam0_data       (cam_data[0]),
    .cam0_valid      (cam_valid[0]),
    .cam0_eol        (cam_eol[0]),
    .cam0_eof        (cam_eof[0]),
    .clk_cam1        (clk_cam[1]),
    .rst_cam1_n      (rst_cam_n[1]),
    .cam1_data       (cam_data[1]),
    .cam1_valid      (cam_valid[1]),
    .cam1_eol        (cam_eol[1]),
    .cam1_eof        (cam_eof[1]),
    .clk_cam2        (clk_cam[2]),
    .rst_cam2_n      (rst_cam_n[2]),
    .cam2_data       (cam_data[2]),
    .cam2_valid      (cam_valid[2]),
    .cam2_eol        (cam_eol[2]),
    .cam2_eof        (cam_eof[2]),
    .clk_cam3        (clk_cam[3]),
    .rst_cam3_n      (rst_cam_n[3]),
    .cam3_data       (cam_data[3]),
    .cam3_valid      (cam_valid[3]),
    .cam3_eol        (cam_eol[3]),
    .cam3_eof        (cam_eof[3]),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_beats (fetch_req_beats),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_error (fetch_rsp_error),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_addr        (cpl_addr),
    .cpl_data        (cpl_data),
    .db_valid        (db_valid),
    .db_cq           (db_cq),
    .db_value        (db_value),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (48'h0),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int checked = 0;
  bit checking = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endtask

  // Control outputs must be known in every cycle. Data buses count only while their valid is high,
  // and scan_out only in shift, which this run never enters.
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(ahb_hreadyout))
        fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp))
        fail("ahb_hresp is unknown");
      if ($isunknown(fetch_req_ready))
        fail("fetch_req_ready is unknown");
      if ($isunknown(fetch_rsp_valid))
        fail("fetch_rsp_valid is unknown");
      if ($isunknown(fetch_rsp_last))
        fail("fetch_rsp_last is unknown");
      if ($isunknown(fetch_rsp_error))
        fail("fetch_rsp_error is unknown");
      if ($isunknown(cpl_ready))
        fail("cpl_ready is unknown");
      if ($isunknown(db_valid))
        fail("db_valid is unknown");
      if ($isunknown(db_cq))
        fail("db_cq is unknown");
      if (fetch_rsp_valid === 1'b1 && ^{fetch_rsp_tag, fetch_rsp_data} === 1'bx)
        fail($sformatf("fetch beat with unknown tag or data: tag %h data %h", fetch_rsp_tag, fetch_rsp_data));
      if (db_valid === 1'b1 && ^db_value === 1'bx)
        fail($sformatf("doorbell with unknown value %h", db_value));
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // AHB-Lite: address phase, then the data phase until hreadyout
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic response);
    @(posedge clk_core);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge clk_core); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    do @(posedge clk_core); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (!write && ^rdata === 1'bx)
      fail($sformatf("read of 0x%03h returned unknown data %h", address, rdata));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic response;
    ahb(1, address, wdata, rdata, response);
    if (response !== 1'b0)
      fail($sformatf("write of 0x%03h got response %b", address, response));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    logic response;
    ahb(0, address, 32'h0, rdata, response);
    if (response !== 1'b0)
      fail($sformatf("read of 0x%03h got response %b", address, response));
  endtask

  // fetch: one request, then its beats in order
  logic [127:0] beats [32];
  int beat_count;
  bit error_seen;

  task automatic fetch(input logic [17:0] address, input int count, input logic [7:0] tag);
    int waited = 0;
    @(posedge clk_core);
    #1;
    fetch_req_valid = 1;
    fetch_req_addr = address[17:4];
    fetch_req_beats = 6'(count);
    fetch_req_tag = tag;
    do @(posedge clk_core); while (fetch_req_ready !== 1'b1);
    #1;
    fetch_req_valid = 0;
    beat_count = 0;
    error_seen = 0;
    while (beat_count < count && waited < 200) begin
      @(posedge clk_core);
      waited++;
      if (fetch_rsp_valid === 1'b1) begin
        beats[beat_count] = fetch_rsp_data;
        beat_count++;
        if (fetch_rsp_tag !== tag)
          fail($sformatf("fetch of 0x%05h returned tag %h, sent %h", address, fetch_rsp_tag, tag));
        if (fetch_rsp_error === 1'b1)
          error_seen = 1;
        if ((fetch_rsp_last === 1'b1) != (beat_count == count))
          fail($sformatf("fetch of 0x%05h: rsp_last %b on beat %0d of %0d", address, fetch_rsp_last, beat_count, count));
      end
    end
    if (beat_count != count)
      fail($sformatf("fetch of 0x%05h returned %0d of %0d beats", address, beat_count, count));
  endtask

  // camera n sends a frame of words, eof on the last
  task automatic camera_frame(input int n, input int words);
    for (int k = 0; k < words; k++) begin
      @(posedge clk_cam[n]);
      #1;
      cam_valid[n] = 1;
      cam_data[n] = {8'(n), 8'hA5, 16'(k)};
      cam_eol[n] = (k % 16) == 15;
      cam_eof[n] = k == words - 1;
    end
    @(posedge clk_cam[n]);
    #1;
    cam_valid[n] = 0;
    cam_eol[n] = 0;
    cam_eof[n] = 0;
  endtask

  task automatic wait_doorbell(input bit cq, input int limit);
    int waited = 0;
    while (!(db_valid === 1'b1 && db_cq === cq) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no %s doorbell within %0d cycles", cq ? "CQ head" : "SQ tail", limit));
  endtask

  initial begin
    logic [31:0] value;
    logic [15:0] cid;
    int polls;

    // resets asserted from the start
    cycles(3);
    checking = 1;
    cycles(10);
    rst_cam_n = 4'hF;
    cycles(4);
    @(posedge clk_core);
    #1;
    rst_core_n = 1;

    // registers after reset
    ahb_read(16'h000, value);
    if (value !== 32'h5357_4131)
      fail($sformatf("ID reads %h", value));
    polls = 0;
    do begin
      cycles(8);
      ahb_read(16'h008, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100);
    if (value[0] !== 1'b1)
      fail("STATUS.ready never set");

    // stream 0 enabled, commands allowed
    ahb_write(16'h010, 32'h8004_0000);
    ahb_write(16'h014, 32'h0000_0042);
    ahb_write(16'h020, 32'h0000_1000);
    ahb_write(16'h028, 32'd64);
    ahb_write(16'h004, 32'h0000_0101);
    cycles(20);

    // the first frame is discarded up to its eof, the second is one short block
    camera_frame(0, 8);
    camera_frame(0, 64);
    wait_doorbell(0, 3000);

    // command entry, the block and an unmapped address
    fetch(18'h10000, 4, 8'h11);
    cid = beats[0][31:16];
    if (beats[0][7:0] !== 8'h01)
      fail($sformatf("SQ entry 0 has opcode %h", beats[0][7:0]));
    fetch(18'h00000, 16, 8'h12);
    fetch(18'h20000, 2, 8'h13);
    if (!error_seen)
      fail("fetch of an unmapped address returned no error");

    // completion of the command, phase 1, status 0
    @(posedge clk_core);
    #1;
    cpl_valid = 1;
    cpl_addr = 14'h1200;
    cpl_data = {15'h0, 1'b1, cid, 96'h0};
    do @(posedge clk_core); while (cpl_ready !== 1'b1);
    #1;
    cpl_valid = 0;
    wait_doorbell(1, 500);

    // idle until the root gates have closed
    cycles(600);
    ahb_read(16'h070, value);
    if (value !== 32'd1)
      fail($sformatf("RETIRED 0 reads %h after the completion", value));
    cycles(50);

    $display("four_state: %0d cycles checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 1000)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog: run still going after 200 us");
    $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
