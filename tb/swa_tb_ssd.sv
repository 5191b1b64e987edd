`timescale 1ns / 1ps

module swa_tb_ssd (
  input  logic         clk,
  input  logic         rst_n,
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [17:4]  fetch_req_addr,
  output logic [5:0]   fetch_req_beats,
  output logic [7:0]   fetch_req_tag,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,
  input  logic [7:0]   fetch_rsp_tag,
  input  logic         fetch_rsp_last,
  input  logic         fetch_rsp_error,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [17:4]  cpl_addr,
  output logic [127:0] cpl_data,
  input  logic         db_valid,
  input  logic         db_cq,
  input  logic [15:0]  db_value
);

  import swa_model::*;
  import swa_tb_env::*;

  // the specification's bound on an uncontended request
  localparam int LatencyBound = 10;
  localparam int LatencyNominal = 7;

  // a stream whose camera has been quiet this long has an empty FIFO, so its burst starts without
  // read-ahead and an awake source must meet the nominal latency
  localparam realtime QuietNs = 2000.0;

  // a partition read this recently cannot have had its clock gated, which takes 16 idle cycles
  localparam int AwakeCycles = 8;

  // latency after 8 to 15 idle cycles of the source's branch, and after LongIdleCycles or more
  localparam int LatencyIdle = 8;
  localparam int LatencyLongIdle = 9;
  localparam int LongIdleCycles = 16;

  // An idle count within IdleMargin cycles of 8 or 16 is not judged. Whether the busy cycle itself counts is
  // not given, and the second CQ row of an entry is written in the cycle after cpl_valid falls.
  localparam int IdleMargin = 2;

  // behaviour, set by the tests
  int read_bytes = 512;
  bit mixed_reads = 0;
  int request_gap = 0;
  int entry_batch = 1;
  int hold_completions = 2;
  int completion_wait = 200;
  int error_every = 0;
  bit duplicate_younger = 0;
  int junk_per_completion = 0;
  bit younger_first = 0;
  int younger_wait = 5000;
  bit stall = 0;
  bit hold_index_reads = 0;
  logic [3:0] hold_streams = 0;
  bit command_awake = 0;
  bit command_idle_known = 0;
  bit reset_seen = 0;
  bit judged = 0;
  bit sq_flood = 0;
  bit strict_order = 0;
  bit rotate_streams = 0;
  int last_stream = 3;

  // with rotate_streams, a batch of finished commands is held back only until its first completion
  bit held_back = 1;

  // queue state as created by software
  bit queues_valid = 0;
  int sq_tail = 0;
  int sq_fetch = 0;
  int entries_wait = 0;
  int cq_tail = 0;
  int cq_head = 0;
  bit cq_phase = 1;
  int sq_doorbells = 0;
  int fetched = 0;

  // requests and commands
  ssd_read pending[$];
  ssd_read outstanding[$];
  ssd_command live[$];
  ssd_command pool[$];
  ssd_raw raw[$];
  ssd_command forced[$];
  ssd_read held[$];
  ssd_closure closures[$];
  swa_block record_order[$];
  ssd_command posting;
  ssd_raw posting_raw;
  logic [7:0] next_tag = 0;
  int posted_sequence[4] = '{-1, -1, -1, -1};
  int data_commands = 0;

  // frame number of each stream's last index record, as software reads it
  logic [29:0] record_frame[4] = '{0, 0, 0, 0};
  int records[4] = '{0, 0, 0, 0};

  // figures and counts
  longint cycle = 0;
  longint last_beat_cycle = -10;
  longint last_request_cycle = -10;
  longint stream_beat_cycle[4] = '{-100, -100, -100, -100};
  longint cpl_accept_cycle = -10;
  int max_latency = -1;
  int uncontended_requests = 0;
  int awake_requests = 0;
  int idle_requests[3] = '{0, 0, 0};
  int writing_requests = 0;
  int late_requests = 0;
  int reads_done = 0;
  int probes_queued = 0;
  int probes_done = 0;
  int commands_seen = 0;
  int index_commands_seen = 0;
  int completions_posted = 0;
  int cq_doorbells = 0;
  int expect_unknown_tag = 0;
  int expect_status = 0;
  int expect_cpl_address = 0;
  int cq_wraps = 0;
  int sq_wraps = 0;
  int dropped_taken = 0;

  // last cycle of command branch activity that the ports show, surely or possibly: cpl_valid, and SQ and
  // index reads from their acceptance to their last beat
  longint command_busy_sure = 0;
  longint command_busy_last = 0;

  // SLBA of the last data command of each stream and of the last index command
  logic [47:0] data_slba[4] = '{0, 0, 0, 0};
  logic [47:0] index_slba = 0;

  // data requests queued behind a data request of another stream that had not returned its last beat
  int stream_switches = 0;
  int switch_from = 0;
  int switch_to = 1;
  ssd_read last_data;

  function automatic void create_queues();
    queues_valid = 1;
    sq_tail = 0;
    sq_fetch = 0;
    entries_wait = 0;
    cq_tail = 0;
    cq_head = 0;
    cq_phase = 1;
    sq_doorbells = 0;
    fetched = 0;
  endfunction

  // the queues are gone with a core reset, and so is everything in flight
  function automatic void abort();
    queues_valid = 0;
    pending.delete();
    outstanding.delete();
    live.delete();
    pool.delete();
    raw.delete();
    forced.delete();
    held.delete();
    closures.delete();
    record_order.delete();
    posting = null;
    posting_raw = null;
    last_data = null;
    cq_tail = 0;
    cq_head = 0;
    posted_sequence = '{-1, -1, -1, -1};
    expect_unknown_tag = 0;
    expect_status = 0;
    expect_cpl_address = 0;
  endfunction

  // what the ssd still waits for, printed when a run times out
  function automatic void report_state();
    $display("    ssd: queues %0d, SQ tail %0d fetched %0d, CQ tail %0d head %0d phase %0d", queues_valid, sq_tail,
             sq_fetch, cq_tail, cq_head, cq_phase);
    $display("    ssd: %0d requests waiting, %0d outstanding, %0d commands in flight, %0d finished and not posted",
             pending.size(), outstanding.size(), live.size(), pool.size());
    if (outstanding.size() > 0)
      $display("    ssd: oldest outstanding request 0x%05h, %0d beats, tag 0x%02h, accepted in cycle %0d, %0d beats received (now %0d)",
               outstanding[0].address, outstanding[0].beats, outstanding[0].tag, outstanding[0].accepted,
               outstanding[0].received, cycle);
    else if (pending.size() > 0)
      $display("    ssd: next request 0x%05h, %0d beats, not accepted (fetch_req_ready %0d)", pending[0].address,
               pending[0].beats, fetch_req_ready);
    foreach (live[i])
      if (i < 4)
        $display("    ssd: in flight: %s, %0d reads left", live[i].describe(), live[i].reads_left);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && outstanding.size() == 0 && live.size() == 0 && pool.size() == 0 &&
           raw.size() == 0 && forced.size() == 0 && held.size() == 0 && posting == null && posting_raw == null &&
           sq_fetch == sq_tail;
  endfunction

  // reads that the bench asks for directly
  function automatic ssd_read probe(logic [17:0] address, int beats, probe_t kind);
    ssd_read request = new(address, beats, ReadProbe);
    request.probe = kind;
    pending.push_back(request);
    probes_queued++;
    return request;
  endfunction

  // ahead of every request that is not yet on the port
  function automatic ssd_read probe_next(logic [17:0] address, int beats);
    ssd_read request = new(address, beats, ReadProbe);
    pending.insert(fetch_req_valid && pending.size() > 0 ? 1 : 0, request);
    probes_queued++;
    return request;
  endfunction

  // the first beats of the block that a stream is filling, which read the memory as it is; they go ahead of
  // every request not yet on the port, so the read comes before the slot is half full
  function automatic void probe_filling(int stream, int beats);
    swa_block block = streams[stream].current;
    logic [17:0] address = slot_address(stream, int'(block.slot));
    ssd_read request;
    request = new(address, beats, ReadProbe);
    request.probe = ProbeExpect;
    for (int b = 0; b < beats; b++)
      request.expect_data.push_back(block.beat(b));
    pending.insert(fetch_req_valid && pending.size() > 0 ? 1 : 0, request);
    probes_queued++;
  endfunction

  // a count of 32 sent as 0
  function automatic void probe_as_zero(logic [17:0] address, probe_t kind);
    ssd_read request = new(address, 32, ReadProbe);
    request.probe = kind;
    request.as_zero = 1;
    pending.push_back(request);
    probes_queued++;
  endfunction

  // a data burst of the stream is on the port
  function automatic bit bursting(int stream);
    if (outstanding.size() == 0 || outstanding[0].purpose != ReadData)
      return 0;
    return outstanding[0].command.block.stream == stream && outstanding[0].received >= 8 &&
           outstanding[0].received < outstanding[0].beats - 4;
  endfunction

  // With command_idle_known set by the test, no tag is in flight, no block announced and no flush pending, so
  // the ports show every activity of the command branch and an SQ or index read is held to the latency of
  // its idle count. It returns 0 where that count is unknown.
  function automatic int idle_latency(ssd_read request);
    if (!command_idle_known || live.size() > 0 || sq_fetch != sq_tail)
      return 0;
    if (request.idle_least >= LongIdleCycles + IdleMargin)
      return LatencyLongIdle;
    if (request.idle_least >= AwakeCycles + IdleMargin && request.idle_most <= LongIdleCycles - IdleMargin)
      return LatencyIdle;
    if (request.idle_most <= AwakeCycles - IdleMargin)
      return LatencyNominal;
    return 0;
  endfunction

  function automatic void post_unknown(logic [15:0] cid, logic [14:0] status);
    ssd_raw entry = new();
    entry.cid = cid;
    entry.status = status;
    entry.unknown_tag = 1;
    raw.push_back(entry);
  endfunction

  // an entry that u_cpl must take and drop: a completion of the old queues, or anything before CTRL.run
  function automatic void post_dropped(logic [17:4] address, logic [15:0] cid, bit phase);
    ssd_raw entry = new();
    entry.at_tail = 0;
    entry.address = address;
    entry.cid = cid;
    entry.phase = phase;
    entry.dropped = 1;
    raw.push_back(entry);
  endfunction

  function automatic void post_outside(logic [17:4] address);
    ssd_raw entry = new();
    entry.at_tail = 0;
    entry.address = address;
    entry.cid = 16'hFFFF;
    entry.address_error = 1;
    raw.push_back(entry);
  endfunction

  // finished data command of the stream with the oldest block, or null
  function automatic ssd_command finished_block(int stream);
    ssd_command found = null;
    foreach (pool[i])
      if (pool[i].block != null && pool[i].block.stream == stream)
        if (found == null || pool[i].block.order < found.block.order)
          found = pool[i];
    return found;
  endfunction

  function automatic ssd_command finished_index();
    foreach (pool[i])
      if (pool[i].is_index)
        return pool[i];
    return null;
  endfunction

  function automatic int finished_blocks();
    int count = 0;
    foreach (pool[i])
      if (pool[i].block != null)
        count++;
    return count;
  endfunction

  // posted next, ahead of the random choice and through a stall
  function automatic void complete(ssd_command command);
    foreach (pool[i])
      if (pool[i] == command) begin
        pool.delete(i);
        forced.push_back(command);
        return;
      end
    fail($sformatf("ssd: %s is not finished and cannot complete", command.describe()));
  endfunction

  // the reads of the oldest index command held back
  function automatic void release_index_reads();
    ssd_command command;
    int place;
    if (held.size() == 0)
      return;
    command = held[0].command;
    place = fetch_req_valid && pending.size() > 0 ? 1 : 0;
    while (held.size() > 0 && held[0].command == command) begin
      pending.insert(place, held.pop_front());
      place++;
    end
  endfunction

  function automatic bit cid_live(logic [15:0] cid);
    foreach (live[i])
      if (live[i].cid == cid && !live[i].posted)
        return 1;
    return 0;
  endfunction

  function automatic int data_in_flight();
    int count = 0;
    foreach (live[i])
      if (live[i].block != null)
        count++;
    return count;
  endfunction

  function automatic bit stream_in_flight(int stream);
    foreach (live[i])
      if (live[i].block != null && live[i].block.stream == stream)
        return 1;
    return 0;
  endfunction

  function automatic int index_in_flight();
    int count = 0;
    foreach (live[i])
      if (live[i].is_index)
        count++;
    return count;
  endfunction

  function automatic void expect_closure();
    ssd_closure closure = new(sq_doorbells);
    closures.push_back(closure);
  endfunction

  function automatic int chunk_bytes();
    if (mixed_reads)
      return $urandom_range(0, 1) ? 512 : 128;
    return read_bytes;
  endfunction

  // split a transfer at its prp pages into read requests
  function automatic void queue_reads(ssd_command command, purpose_t purpose);
    logic [63:0] prp1 = command.entry[6*32 +: 64];
    logic [63:0] prp2 = command.entry[8*32 +: 64];
    int total = (int'(command.entry[12*32 +: 16]) + 1) * LbaBytes;
    int first = 4096 - int'(prp1[11:0]);
    int chunk = chunk_bytes();
    int done = 0;

    if (first > total)
      first = total;
    while (done < total) begin
      logic [63:0] host = done < first ? prp1 + 64'(done) : prp2 + 64'(done - first);
      int page_left = done < first ? first - done : total - done;
      int size = page_left < chunk ? page_left : chunk;
      logic [63:0] offset = host - window;
      ssd_read request;
      if (offset >= 64'h40000) begin
        fail($sformatf("ssd: %s points outside the window (host 0x%0h)", command.describe(), host));
        return;
      end
      request = new(offset[17:0], size / 16, purpose);
      request.command = command;
      if (purpose == ReadIndex && hold_index_reads)
        held.push_back(request);
      else
        pending.push_back(request);
      command.reads_left++;
      done += size;
    end
  endfunction

  function automatic void entry_fetched(int sq_index, logic [511:0] entry);
    ssd_command command = new(sq_index, entry);
    logic [63:0] prp1 = entry[6*32 +: 64];
    logic [63:0] offset = prp1 - window;
    logic [511:0] expected;

    commands_seen++;
    fetched++;
    if (entry[7:0] != 8'h01)
      fail($sformatf("ssd: SQ entry %0d has opcode 0x%02h, expected a Write (0x01)", sq_index, entry[7:0]));
    if (command.cid >= Tags)
      fail($sformatf("ssd: SQ entry %0d carries CID %0d, outside the 16 tags", sq_index, command.cid));
    foreach (live[i])
      if (!live[i].posted && live[i].cid == command.cid)
        fail($sformatf("ssd: SQ entry %0d reuses CID %0d of %s, which has not completed", sq_index,
                       command.cid, live[i].describe()));

    if (offset < 64'h10000 && offset[12:0] == 0) begin
      int stream = int'(offset[15:14]);
      if (streams[stream].announced.size() == 0) begin
        fail($sformatf("ssd: SQ entry %0d writes stream %0d slot %0d, but the model has no block waiting (%s)",
                       sq_index, stream, offset[13], command_fields(entry)));
        return;
      end
      data_slba[stream] = entry[10*32 +: 48];
      command.block = streams[stream].announced.pop_front();
      expected = data_command(command.block, command.cid, nsid, window);
      // a wrong entry is still carried out, so that the run goes on to its later checks
      if (entry != expected) begin
        fail($sformatf("ssd: SQ entry %0d is wrong for %s", sq_index, command.block.describe()));
        $display("    seen     %s", command_fields(entry));
        $display("    expected %s", command_fields(expected));
      end
      data_commands++;
      foreach (closures[i])
        if (fetched > closures[i].doorbells)
          closures[i].data_after++;
      if (error_every > 0 && data_commands % error_every == 0)
        command.status = 15'h0002;
      live.push_back(command);
      queue_reads(command, ReadData);
    end else if (offset == 64'(IndexRegion) || offset == 64'(IndexRegion) + 64'h800) begin
      command.is_index = 1;
      command.half = int'(offset[11]);
      index_slba = entry[10*32 +: 48];
      expected = index_command(index.next_half(), index.next_lba(), command.cid, nsid, window);
      index_commands_seen++;
      if (entry != expected) begin
        fail($sformatf("ssd: SQ entry %0d is wrong for index command %0d", sq_index, index.commands));
        $display("    seen     %s", command_fields(entry));
        $display("    expected %s", command_fields(expected));
      end
      index.issued();
      if (closures.size() > 0) begin
        ssd_closure closure = closures.pop_front();
        if (closure.data_after > 1)
          fail($sformatf("ssd: index command %0d follows %0d data commands that were not in progress when its half closed",
                         index.commands, closure.data_after - 1));
      end
      live.push_back(command);
      queue_reads(command, ReadIndex);
    end else begin
      fail($sformatf("ssd: SQ entry %0d points at no buffer: %s", sq_index, command_fields(entry)));
    end
  endfunction

  function automatic void command_done(ssd_command command);
    command.done = 1;
    command.done_cycle = cycle;
    pool.push_back(command);
  endfunction

  // one record of an index half, in address order
  function automatic void index_record(ssd_command command, logic [127:0] record);
    int stream;
    swa_block block;
    if (record == 0) begin
      command.zero_seen = 1;
      return;
    end
    if (command.zero_seen) begin
      fail($sformatf("ssd: index half %0d has a record after an empty one: 0x%032h", command.half, record));
      return;
    end
    command.records++;
    stream = int'(record[63:62]);
    record_frame[stream] = record[125:96];
    records[stream]++;
    if (streams[stream].retiring.size() == 0) begin
      fail($sformatf("ssd: index record 0x%032h for stream %0d, which has no block left to retire", record, stream));
      return;
    end
    block = streams[stream].retiring.pop_front();
    if (strict_order) begin
      if (record_order.size() == 0)
        fail($sformatf("ssd: index record for %s, which was not seen to retire", block.describe()));
      else if (record_order.pop_front() != block)
        fail($sformatf("ssd: index record for %s is out of retirement order", block.describe()));
    end
    if (!block.completed)
      fail($sformatf("ssd: index record for %s, whose completion was never posted", block.describe()));
    if (record != block.record())
      fail($sformatf("ssd: index record 0x%032h for %s, expected 0x%032h (blocks retire in order)", record,
                     block.describe(), block.record()));
  endfunction

  function automatic void beat(longint now);
    ssd_read request;
    logic [127:0] expected;
    bit region_error;
    region_t region;
    int index_beat;

    if (outstanding.size() == 0) begin
      fail($sformatf("fetch: beat with tag 0x%02h and no request outstanding", fetch_rsp_tag));
      return;
    end
    request = outstanding[0];
    region = region_of(request.address);
    region_error = !readable(request.address);

    if (fetch_rsp_tag != request.tag)
      fail($sformatf("fetch: beat tagged 0x%02h while request 0x%02h (0x%05h) is next in order", fetch_rsp_tag,
                     request.tag, request.address));
    if (fetch_rsp_error != region_error)
      fail($sformatf("fetch: rsp_error %0d on beat %0d of request at 0x%05h", fetch_rsp_error, request.received,
                     request.address));
    if (fetch_rsp_last != (request.received == request.beats - 1))
      fail($sformatf("fetch: rsp_last %0d on beat %0d of %0d at 0x%05h", fetch_rsp_last, request.received,
                     request.beats, request.address));

    if (request.received == 0) begin
      int latency = int'(now - 1 - request.accepted);
      request.latency = latency;
      if (request.uncontended) begin
        uncontended_requests++;
        if (latency > max_latency)
          max_latency = latency;
        if (!request.quiet)
          writing_requests++;
        if (latency > LatencyBound)
          late_requests++;
        if (latency > LatencyBound || latency < LatencyNominal)
          fail($sformatf("fetch: uncontended request at 0x%05h returned its first beat after %0d cycles, expected %0d to %0d%s",
                         request.address, latency, LatencyNominal, LatencyBound,
                         request.quiet ? "" : " (its camera writing)"));
        if (request.awake && request.quiet)
          awake_requests++;
        if (request.awake && request.quiet && latency != LatencyNominal)
          fail($sformatf("fetch: uncontended request at 0x%05h to a source whose clock cannot be gated returned its first beat after %0d cycles, expected %0d",
                         request.address, latency, LatencyNominal));
        if (request.idle_latency > 0)
          idle_requests[request.idle_latency - LatencyNominal]++;
        if (request.idle_latency > 0 && latency != request.idle_latency)
          fail($sformatf("fetch: uncontended request at 0x%05h accepted %s cycles after the command branch was last busy returned its first beat after %0d cycles, expected %0d",
                         request.address, request.idle_least == request.idle_most ? $sformatf("%0d", request.idle_least) :
                         $sformatf("%0d to %0d", request.idle_least, request.idle_most), latency, request.idle_latency));
      end
    end else if (!region_error) begin
      longint gap = now - request.last_beat;
      if (region == RegionStream && gap != 1)
        fail($sformatf("fetch: beat %0d of a stream read at 0x%05h came %0d cycles after the previous one",
                       request.received, request.address, gap));
      if (region != RegionStream && gap > 2)
        fail($sformatf("fetch: beat %0d of a read at 0x%05h came %0d cycles after the previous one, expected 2",
                       request.received, request.address, gap));
    end

    // data
    index_beat = int'(request.address[17:4]) + request.received;
    if (region_error) begin
      if (fetch_rsp_data != 0)
        fail($sformatf("fetch: error beat at 0x%05h carries data 0x%032h", request.address, fetch_rsp_data));
    end else begin
      case (request.purpose)
        ReadData: begin
          swa_block block = request.command.block;
          int first = int'(slot_address(block.stream, block.slot) >> 4);
          expected = block.beat(index_beat - first);
          if (fetch_rsp_data != expected)
            fail($sformatf("fetch: beat %0d of %s reads 0x%032h, expected 0x%032h", index_beat - first,
                           block.describe(), fetch_rsp_data, expected));
        end
        ReadIndex:
          index_record(request.command, fetch_rsp_data);
        ReadProbe:
          if (request.probe == ProbeZero && fetch_rsp_data != 0)
            fail($sformatf("fetch: beat at 0x%05h reads 0x%032h, expected zero", 18'(index_beat) << 4,
                           fetch_rsp_data));
          else if (request.probe == ProbeExpect && fetch_rsp_data != request.expect_data[request.received])
            fail($sformatf("fetch: beat at 0x%05h reads 0x%032h, expected 0x%032h", 18'(index_beat) << 4,
                           fetch_rsp_data, request.expect_data[request.received]));
        default: ;
      endcase
    end
    request.data.push_back(fetch_rsp_data);
    if (region == RegionStream)
      stream_beat_cycle[int'(request.address[15:14])] = now;
    request.received++;
    request.last_beat = now;

    if (request.received == request.beats) begin
      void'(outstanding.pop_front());
      last_beat_cycle = now;
      if (region == RegionSq || region == RegionIndex)
        command_busy_last = now;
      reads_done++;
      case (request.purpose)
        ReadEntries:
          for (int e = 0; e < request.entries; e++)
            entry_fetched((request.first_entry + e) % SqEntries,
                          {request.data[4*e+3], request.data[4*e+2], request.data[4*e+1], request.data[4*e]});
        ReadData: begin
          request.command.reads_left--;
          if (request.command.reads_left == 0) begin
            request.command.block.verified = 1;
            command_done(request.command);
          end
        end
        ReadIndex: begin
          request.command.reads_left--;
          if (request.command.reads_left == 0) begin
            if (request.command.records == 0)
              fail($sformatf("ssd: index half %0d was written with no record", request.command.half));
            command_done(request.command);
          end
        end
        ReadProbe:
          probes_done++;
        default: ;
      endcase
    end
  endfunction

  function automatic void doorbell();
    if (!queues_valid) begin
      fail($sformatf("doorbell (cq %0d, value %0d) while the SSD has no I/O queues", db_cq, db_value));
      return;
    end
    if (!db_cq) begin
      if (int'(db_value) != (sq_tail + 1) % SqEntries)
        fail($sformatf("doorbell: SQ tail %0d after %0d, expected one command a doorbell", db_value, sq_tail));
      if (db_value == 0)
        sq_wraps++;
      sq_tail = int'(db_value) % SqEntries;
      sq_doorbells++;
    end else begin
      if (cq_tail == cq_head)
        fail($sformatf("doorbell: CQ head %0d passes the last entry posted (tail %0d): a stale or absent completion was taken",
                       db_value, cq_tail));
      else if (int'(db_value) != (cq_head + 1) % CqEntries)
        fail($sformatf("doorbell: CQ head %0d after %0d, expected one entry a doorbell", db_value, cq_head));
      cq_head = int'(db_value) % CqEntries;
      cq_doorbells++;
    end
  endfunction

  // a fetch of the SQ entries announced so far, ahead of data reads
  function automatic void fetch_entries();
    int waiting = (sq_tail - sq_fetch + SqEntries) % SqEntries;
    int count;
    int place;
    ssd_read request;
    if (waiting == 0) begin
      entries_wait = 0;
      return;
    end
    entries_wait++;
    if (waiting < entry_batch && entries_wait < 40)
      return;
    count = waiting;
    if (count > 8)
      count = 8;
    if (count > SqEntries - sq_fetch)
      count = SqEntries - sq_fetch;
    request = new(18'(SqRegion + 18'(64 * sq_fetch)), 4 * count, ReadEntries);
    request.first_entry = sq_fetch;
    request.entries = count;

    // behind the request on the port and behind earlier entry fetches, so entries arrive in SQ order
    place = fetch_req_valid && pending.size() > 0 ? 1 : 0;
    while (place < pending.size() && pending[place].purpose == ReadEntries)
      place++;
    pending.insert(place, request);
    sq_fetch = (sq_fetch + count) % SqEntries;
    entries_wait = 0;
  endfunction

  // with younger_first, a slot 0 block waits until the block after it has completed
  function automatic bit eligible(ssd_command command);
    if (command.block != null && hold_streams[command.block.stream])
      return 0;
    if (!younger_first || command.block == null || command.block.slot == 1)
      return 1;
    return cycle - command.done_cycle >= younger_wait ||
           posted_sequence[command.block.stream] > command.block.order;
  endfunction

  // an index command first, then the youngest finished block of the next stream in turn after the last one
  function automatic int rotated(int choices[$]);
    int pick = -1;
    foreach (choices[i])
      if (pool[choices[i]].block == null)
        return choices[i];
    for (int k = 1; k <= 4 && pick < 0; k++) begin
      int stream = (last_stream + k) % 4;
      foreach (choices[i])
        if (pool[choices[i]].block.stream == stream &&
            (pick < 0 || pool[choices[i]].block.order > pool[pick].block.order))
          pick = choices[i];
    end
    last_stream = pool[pick].block.stream;
    return pick;
  endfunction

  // the next completion: injected entries first, then a random finished command
  function automatic bit choose_completion();
    int pick;
    int choices[$];
    bit hold;
    if ((cq_tail + 1) % CqEntries == cq_head)
      return 0;
    if (raw.size() > 0 && (queues_valid || !raw[0].at_tail)) begin
      posting_raw = raw.pop_front();
      return 1;
    end
    if (queues_valid && forced.size() > 0) begin
      posting = forced.pop_front();
      return 1;
    end
    if (!queues_valid || pool.size() == 0 || stall)
      return 0;
    hold = pool.size() < hold_completions && cycle - pool[0].done_cycle < completion_wait;
    if (rotate_streams && !held_back)
      hold = 0;
    if (hold)
      return 0;
    foreach (pool[i])
      if (eligible(pool[i]))
        choices.push_back(i);
    if (choices.size() == 0)
      return 0;
    pick = choices[$urandom_range(0, choices.size() - 1)];
    if (rotate_streams) begin
      pick = rotated(choices);
      held_back = pool.size() == 1;
    end
    posting = pool[pick];
    pool.delete(pick);
    return 1;
  endfunction

  function automatic void completion_taken();
    if (posting_raw != null) begin
      if (posting_raw.dropped) begin
        dropped_taken++;
        posting_raw = null;
        return;
      end
      if (posting_raw.at_tail)
        advance_cq();
      if (posting_raw.unknown_tag)
        expect_unknown_tag++;
      if (posting_raw.address_error)
        expect_cpl_address++;
      posting_raw = null;
      return;
    end
    advance_cq();
    completions_posted++;
    posting.posted = 1;
    for (int j = 0; j < junk_per_completion; j++)
      post_unknown(16'($urandom_range(16, 65535)), 15'($urandom_range(0, 3)));
    if (posting.block != null) begin
      streams[posting.block.stream].completed(posting.block);
      if (posting.block.order > posted_sequence[posting.block.stream])
        posted_sequence[posting.block.stream] = posting.block.order;
      posting.block.status = posting.status;
      if (posting.status != 0)
        expect_status++;
      if (duplicate_younger)
        foreach (live[i])
          if (live[i] != posting && !live[i].posted && live[i].block != null &&
              live[i].block.stream == posting.block.stream && live[i].block.order < posting.block.order) begin
            // the tag is complete and cannot retire yet, so a second entry for it is unknown
            post_unknown(posting.cid, 15'h0);
            break;
          end
    end
    foreach (live[i])
      if (live[i] == posting) begin
        live.delete(i);
        break;
      end
    posting = null;
  endfunction

  function automatic void advance_cq();
    cq_tail = (cq_tail + 1) % CqEntries;
    if (cq_tail == 0) begin
      cq_phase = !cq_phase;
      cq_wraps++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // outputs are judged only from the edge after one that found rst_core_n low, since registers that start
    // unknown are cleared only then
    judged = reset_seen;
    if (!rst_n)
      reset_seen = 1;

    // nothing is taken while the core is in reset
    if (judged && !rst_n && fetch_req_valid && fetch_req_ready)
      fail("fetch: request accepted while rst_core_n is low");
    if (judged && !rst_n && cpl_valid && cpl_ready)
      fail("cpl: entry accepted while rst_core_n is low");
    if (judged && !rst_n && (fetch_rsp_valid || db_valid))
      fail("fetch_rsp_valid or db_valid high while rst_core_n is low");
    if (judged && cpl_ready && cpl_accept_cycle == cycle - 1)
      fail("cpl: cpl_ready high in the cycle after an accepted entry");

    if (judged && cpl_valid) begin
      command_busy_sure = cycle;
      command_busy_last = cycle;
    end

    if (judged && fetch_rsp_valid)
      beat(cycle);

    if (judged && fetch_req_valid && fetch_req_ready) begin
      ssd_read request;
      if (pending.size() == 0) begin
        fail("fetch: accepted a request that the SSD was not making");
      end else begin
        request = pending.pop_front();
        request.accepted = cycle;
        request.uncontended = outstanding.size() == 0 && last_beat_cycle < cycle;
        request.quiet = region_of(request.address) != RegionStream ||
                        $realtime - last_word[int'(request.address[15:14])] >= QuietNs;
        if (region_of(request.address) == RegionStream)
          request.awake = cycle - stream_beat_cycle[int'(request.address[15:14])] <= AwakeCycles;
        else if (region_of(request.address) == RegionSq || region_of(request.address) == RegionIndex) begin
          request.awake = command_awake;
          request.idle_least = int'(cycle - command_busy_last);
          request.idle_most = int'(cycle - command_busy_sure);
          if (request.uncontended)
            request.idle_latency = idle_latency(request);
          command_busy_sure = cycle;
          command_busy_last = cycle;
        end
        if (request.purpose == ReadData) begin
          if (last_data != null && last_data.received < last_data.beats &&
              last_data.command.block.stream == switch_from && request.command.block.stream == switch_to)
            stream_switches++;
          last_data = request;
        end
        outstanding.push_back(request);
        last_request_cycle = cycle;
      end
    end

    if (judged && db_valid)
      doorbell();

    if (judged && cpl_valid && cpl_ready) begin
      cpl_accept_cycle = cycle;
      completion_taken();
    end

    if (queues_valid)
      fetch_entries();

    // SQ reads back to back, which hold off u_cmd's row writes
    if (sq_flood && pending.size() < 2)
      void'(probe(SqRegion + 18'(512 * $urandom_range(0, 7)), 32, ProbeAny));

    // next request, held until taken
    if (pending.size() > 0 && (fetch_req_valid && !fetch_req_ready ||
        request_gap == 0 || outstanding.size() == 0 && cycle - last_beat_cycle > request_gap)) begin
      ssd_read request;
      request = pending[0];
      if (!(fetch_req_valid && !fetch_req_ready)) begin
        request.tag = next_tag;
        next_tag++;
      end
      fetch_req_valid <= 1'b1;
      fetch_req_addr <= request.address[17:4];
      fetch_req_beats <= request.as_zero ? 6'd0 : 6'(request.beats);
      fetch_req_tag <= request.tag;
    end else begin
      fetch_req_valid <= 1'b0;
      fetch_req_addr <= 14'($urandom());
      fetch_req_beats <= 6'($urandom());
      fetch_req_tag <= 8'($urandom());
    end

    // next completion entry, held until taken
    if (!(cpl_valid && !cpl_ready) && posting == null && posting_raw == null)
      void'(choose_completion());
    if (posting_raw != null) begin
      cpl_valid <= 1'b1;
      if (posting_raw.at_tail) begin
        cpl_addr <= 14'((CqRegion >> 4) + 18'(cq_tail));
        cpl_data <= completion_entry(posting_raw.cid, cq_phase, posting_raw.status, 16'(sq_fetch));
      end else if (posting_raw.dropped) begin
        cpl_addr <= posting_raw.address;
        cpl_data <= completion_entry(posting_raw.cid, posting_raw.phase, 15'h0, 16'(sq_fetch));
      end else begin
        cpl_addr <= posting_raw.address;
        cpl_data <= completion_entry(posting_raw.cid, cq_phase, 15'h0, 16'(sq_fetch));
      end
    end else if (posting != null) begin
      cpl_valid <= 1'b1;
      cpl_addr <= 14'((CqRegion >> 4) + 18'(cq_tail));
      cpl_data <= completion_entry(posting.cid, cq_phase, posting.status, 16'(sq_fetch));
    end else begin
      cpl_valid <= 1'b0;
      cpl_addr <= 14'($urandom());
      cpl_data <= {4{$urandom()}};
    end
  end

  initial begin
    fetch_req_valid = 0;
    fetch_req_addr = 0;
    fetch_req_beats = 0;
    fetch_req_tag = 0;
    cpl_valid = 0;
    cpl_addr = 0;
    cpl_data = 0;
  end

endmodule
