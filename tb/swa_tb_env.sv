`timescale 1ns / 1ps

package swa_tb_env;

  import swa_model::*;

  typedef enum int {
    ReadEntries,
    ReadData,
    ReadIndex,
    ReadProbe
  } purpose_t;

  typedef enum int {
    ProbeAny,
    ProbeZero,
    ProbeError,
    ProbeExpect
  } probe_t;

  // one command as the ssd sees it
  class ssd_command;
    int sq_index;
    logic [15:0] cid;
    bit is_index;
    int half;
    swa_block block;
    logic [511:0] entry;
    int reads_left;
    int records;
    bit zero_seen;
    logic [14:0] status;
    bit done;
    bit posted;
    longint done_cycle;

    function new(int sq_index, logic [511:0] entry);
      this.sq_index = sq_index;
      this.entry = entry;
      this.cid = entry[31:16];
      this.is_index = 0;
      this.half = 0;
      this.block = null;
      this.reads_left = 0;
      this.records = 0;
      this.zero_seen = 0;
      this.status = 0;
      this.done = 0;
      this.posted = 0;
      this.done_cycle = 0;
    endfunction

    function string describe();
      if (is_index)
        return $sformatf("index command cid %0d (half %0d)", cid, half);
      return $sformatf("data command cid %0d for %s", cid, block.describe());
    endfunction
  endclass

  // one fetch request
  class ssd_read;
    logic [17:0] address;
    int beats;
    bit as_zero;
    purpose_t purpose;
    probe_t probe;
    ssd_command command;
    int first_entry;
    int entries;
    logic [7:0] tag;
    longint accepted;
    bit uncontended;
    bit quiet;
    bit awake;
    // cycles since the command branch was last busy, as far as the ports show, and the latency they give
    int idle_least;
    int idle_most;
    int idle_latency;
    int received;
    longint last_beat;
    int latency;
    logic [127:0] data[$];
    logic [127:0] expect_data[$];

    function new(logic [17:0] address, int beats, purpose_t purpose);
      this.address = address;
      this.beats = beats;
      this.as_zero = 0;
      this.purpose = purpose;
      this.probe = ProbeAny;
      this.command = null;
      this.first_entry = 0;
      this.entries = 0;
      this.tag = 0;
      this.accepted = 0;
      this.uncontended = 0;
      this.quiet = 1;
      this.awake = 0;
      this.idle_least = -1;
      this.idle_most = -1;
      this.idle_latency = 0;
      this.received = 0;
      this.last_beat = 0;
      this.latency = -1;
    endfunction
  endclass

  // raw completion entries that the bench injects
  class ssd_raw;
    bit at_tail;
    logic [17:4] address;
    logic [15:0] cid;
    logic [14:0] status;
    bit phase;
    bit unknown_tag;
    bit address_error;
    bit dropped;

    function new();
      at_tail = 1;
      address = '0;
      cid = 0;
      status = 0;
      phase = 1;
      unknown_tag = 0;
      address_error = 0;
      dropped = 0;
    endfunction
  endclass

  // a closed index half that must be the next command but one in the SQ
  class ssd_closure;
    int doorbells;
    int data_after;

    function new(int doorbells);
      this.doorbells = doorbells;
      this.data_after = 0;
    endfunction
  endclass

  // the minimum blank after a frame that ends mid-block, one block time in camera cycles
  localparam int MinBlank = 2050;

  // scoreboard state shared by the bench
  swa_stream streams[4];
  swa_index index;
  logic [63:0] window;
  logic [31:0] nsid;
  int failures;
  int notes;
  realtime last_word[4];

  function automatic void setup();
    for (int n = 0; n < 4; n++)
      streams[n] = new(n);
    index = new();
    window = 0;
    nsid = 1;
    failures = 0;
    notes = 0;
    for (int n = 0; n < 4; n++)
      last_word[n] = -1.0e9;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("[%s] ERROR %s", now(), message);
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", now(), message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

endpackage
