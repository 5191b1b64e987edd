package swa_model;

  // sizes
  localparam int BlockBytes = 8192;
  localparam int BlockWords = BlockBytes / 4;
  localparam int LbaBytes = 512;
  localparam int BlockLbas = 16;
  localparam int IndexLbas = 4;
  localparam int IndexRecords = 128;
  localparam int SqEntries = 64;
  localparam int CqEntries = 128;
  localparam int Tags = 16;

  // words of a block without a slot: up to SafeWords the FIFO surely takes them, from DropWords on it has
  // surely overflowed; a release in between is a scenario that the bench cannot predict
  localparam int SafeWords = 16;
  localparam int DropWords = 64;

  // fetch window
  localparam logic [17:0] StreamRegion = 18'h00000;
  localparam logic [17:0] SqRegion = 18'h10000;
  localparam logic [17:0] IndexRegion = 18'h11000;
  localparam logic [17:0] CqRegion = 18'h12000;
  localparam logic [17:0] UnmappedRegion = 18'h12800;

  // registers
  localparam logic [15:0] RegId = 16'h000;
  localparam logic [15:0] RegCtrl = 16'h004;
  localparam logic [15:0] RegStatus = 16'h008;
  localparam logic [15:0] RegWindowLow = 16'h010;
  localparam logic [15:0] RegWindowHigh = 16'h014;
  localparam logic [15:0] RegNsid = 16'h018;
  localparam logic [15:0] RegLbaBaseLow = 16'h020;
  localparam logic [15:0] RegLbaBaseHigh = 16'h024;
  localparam logic [15:0] RegLbaBlocks = 16'h028;
  localparam logic [15:0] RegStream = 16'h02C;
  localparam logic [15:0] RegIndexBaseLow = 16'h060;
  localparam logic [15:0] RegIndexBaseHigh = 16'h064;
  localparam logic [15:0] RegIndexBlocks = 16'h068;
  localparam logic [15:0] RegRetired = 16'h070;
  localparam logic [15:0] RegErrors = 16'h080;
  localparam logic [31:0] IdValue = 32'h5357_4131;

  localparam logic [31:0] CtrlRun = 32'h0000_0100;
  localparam logic [31:0] CtrlFlush = 32'h0001_0000;

  typedef enum int {
    RegionStream,
    RegionSq,
    RegionIndex,
    RegionCq,
    RegionUnmapped
  } region_t;

  function automatic region_t region_of(logic [17:0] address);
    if (address < SqRegion)
      return RegionStream;
    if (address < IndexRegion)
      return RegionSq;
    if (address < CqRegion)
      return RegionIndex;
    if (address < UnmappedRegion)
      return RegionCq;
    return RegionUnmapped;
  endfunction

  function automatic bit readable(logic [17:0] address);
    region_t region = region_of(address);
    return region == RegionStream || region == RegionSq || region == RegionIndex;
  endfunction

  function automatic logic [17:0] slot_address(int stream, int slot);
    return 18'(32'h4000 * stream + 32'h2000 * slot);
  endfunction

  function automatic logic [17:0] half_address(int half);
    return 18'(IndexRegion + 18'h800 * half);
  endfunction

  // crc-32, ieee 802.3, reflected
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value = crc;
    for (int i = 0; i < 4; i++)
      value = crc_byte(value, word[8*i +: 8]);
    return value;
  endfunction

  // camera word of a stream, a pure function of its serial number
  function automatic logic [31:0] camera_word(logic [31:0] seed, int stream, longint serial);
    logic [31:0] x = seed ^ 32'(serial) ^ (32'(serial >> 32) * 32'h9E37_79B9) ^ (32'(stream) << 28);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  class swa_block;
    int stream;
    int order;
    bit slot;
    logic [47:0] lba;
    logic [31:0] frame;
    bit last;
    logic [31:0] crc;
    logic [31:0] words[$];
    longint cycles[$];
    logic [14:0] status;
    bit completed;
    bit verified;

    function new(int stream, int order, bit slot, logic [47:0] lba, logic [31:0] frame);
      this.stream = stream;
      this.order = order;
      this.slot = slot;
      this.lba = lba;
      this.frame = frame;
      this.last = 0;
      this.crc = 32'hFFFF_FFFF;
      this.status = 0;
      this.completed = 0;
      this.verified = 0;
    endfunction

    function int bytes();
      return words.size() * 4;
    endfunction

    function int lbas();
      return (bytes() + LbaBytes - 1) / LbaBytes;
    endfunction

    function bit full();
      return words.size() == BlockWords;
    endfunction

    function void add(logic [31:0] word, longint cycle);
      words.push_back(word);
      cycles.push_back(cycle);
      crc = crc_word(crc, word);
    endfunction

    function logic [31:0] final_crc();
      return ~crc;
    endfunction

    // beats past the byte count read as zero
    function logic [127:0] beat(int index);
      logic [127:0] value = '0;
      for (int w = 0; w < 4; w++)
        if (4 * index + w < words.size())
          value[32*w +: 32] = words[4*index + w];
      return value;
    endfunction

    function logic [127:0] record();
      logic [127:0] value = '0;
      value[47:0] = lba;
      value[61:48] = 14'(bytes());
      value[63:62] = 2'(stream);
      value[95:64] = final_crc();
      value[125:96] = frame[29:0];
      value[126] = last;
      value[127] = status != 0;
      return value;
    endfunction

    function string describe();
      return $sformatf("stream %0d block %0d (slot %0d, lba 0x%0h, frame %0d, bytes %0d, last %0d, crc 0x%08h)",
                       stream, order, slot, lba, frame, bytes(), last, final_crc());
    endfunction
  endclass

  class swa_stream;
    int id;
    logic [47:0] lba_base;
    int lba_blocks;
    logic [31:0] frame;
    bit in_frame;
    int blocks;
    int lost;
    int lines;
    int line_count;
    int position;
    swa_block current;
    swa_block announced[$];
    swa_block retiring[$];

    // slot tracking, used only where a run lets the slots fill: a block may start only when the block two
    // before it has been released, and a frame whose next block finds no free slot is dropped whole
    bit watch_slots;
    swa_block unreleased[$];
    int blocked_words;
    bit dropping;
    bit overflowed;
    int ambiguous;

    function new(int id);
      this.id = id;
      lba_base = 0;
      lba_blocks = 1;
      core_reset();
    endfunction

    // every count of the stream restarts, configuration included
    function void core_reset();
      frame = 0;
      in_frame = 0;
      blocks = 0;
      lost = 0;
      lines = 0;
      line_count = 0;
      position = 0;
      current = null;
      announced.delete();
      retiring.delete();
      watch_slots = 0;
      unreleased.delete();
      blocked_words = 0;
      dropping = 0;
      overflowed = 0;
      ambiguous = 0;
    endfunction

    function void configure(logic [47:0] base, int ring);
      lba_base = base;
      lba_blocks = ring;
    endfunction

    // ring position of the next block, which restarts at 0 when a shortened ring finds it past the end
    function int ring_position();
      return position < lba_blocks ? position : 0;
    endfunction

    function logic [47:0] next_lba();
      return lba_base + 48'(BlockLbas) * 48'(ring_position());
    endfunction

    function void close();
      announced.push_back(current);
      retiring.push_back(current);
      unreleased.push_back(current);
      blocks++;
      position = ring_position() + 1;
      if (position >= lba_blocks)
        position = 0;
      current = null;
    endfunction

    // the newest closed block was cleared with its frame before the partition could close it, so it gives
    // back its order, slot and ring position
    function swa_block withdraw();
      swa_block block = announced.pop_back();
      void'(retiring.pop_back());
      void'(unreleased.pop_back());
      blocks--;
      position = int'((block.lba - lba_base) / 48'(BlockLbas));
      return block;
    endfunction

    function bit slot_free();
      return unreleased.size() < 2;
    endfunction

    // a completion was posted; slots are released in block order
    function void completed(swa_block block);
      block.completed = 1;
      while (unreleased.size() > 0 && unreleased[0].completed)
        void'(unreleased.pop_front());
      if (current != null && blocked_words >= SafeWords && slot_free())
        ambiguous++;
      if (slot_free())
        blocked_words = 0;
    endfunction

    // a word that the capture port accepts
    function void push(logic [31:0] word, bit eol, bit eof, longint cycle);
      if (dropping) begin
        if (eof)
          dropping = 0;
        return;
      end
      if (current == null)
        current = new(id, blocks, 1'(blocks % 2), next_lba(), frame);
      in_frame = 1;
      current.add(word, cycle);
      if (eol)
        line_count++;

      // words of a block that has no slot wait in the FIFO until it overflows
      if (watch_slots && !slot_free()) begin
        blocked_words++;
        if (blocked_words >= DropWords) begin
          overflowed = 1;
          void'(drop_frame());
          dropping = !eof;
          return;
        end
      end

      if (eof) begin
        current.last = 1;
        lines = line_count;
        line_count = 0;
        frame++;
        in_frame = 0;
        close();
      end else if (current.full()) begin
        close();
      end
    endfunction

    // overflow, capture reset or disable: returns 1 when a frame was lost
    function bit drop_frame();
      blocked_words = 0;
      if (!in_frame)
        return 0;
      current = null;
      in_frame = 0;
      line_count = 0;
      frame++;
      lost++;
      return 1;
    endfunction

    // a release in the uncertain window, settled by STATUS.overflow as read in the frame that it held up
    function void resolve_overflow(bit seen);
      if (ambiguous > 0)
        ambiguous--;
      if (seen && in_frame && !dropping) begin
        overflowed = 1;
        void'(drop_frame());
        dropping = 1;
      end
    endfunction

    // a capture reset clears the sticky overflow and ends any drop, since the position is lost anyway
    function void capture_reset();
      overflowed = 0;
      dropping = 0;
    endfunction
  endclass

  class swa_index;
    logic [47:0] base;
    int ring;
    int commands;
    int position;

    function new();
      base = 0;
      ring = 1;
      commands = 0;
      position = 0;
    endfunction

    function void core_reset();
      commands = 0;
      position = 0;
    endfunction

    // the position is kept when the ring is written, and one past a shortened ring takes position 0
    function void configure(logic [47:0] base, int ring);
      this.base = base;
      this.ring = ring;
    endfunction

    function int next_half();
      return commands % 2;
    endfunction

    function int next_position();
      return position >= ring ? 0 : position;
    endfunction

    function logic [47:0] next_lba();
      return base + 48'(IndexLbas) * 48'(next_position());
    endfunction

    function void issued();
      position = (next_position() + 1) % ring;
      commands++;
    endfunction
  endclass

  // nvme write command, dword i in bits 32i+31:32i
  function automatic logic [511:0] write_command(logic [15:0] cid, logic [31:0] nsid, logic [63:0] prp1,
                                                 int transfer_bytes, logic [47:0] slba, int lbas);
    logic [511:0] entry = '0;
    logic [63:0] prp2 = transfer_bytes > 4096 ? prp1 + 64'h1000 : 64'h0;
    entry[7:0] = 8'h01;
    entry[31:16] = cid;
    entry[63:32] = nsid;
    entry[6*32 +: 64] = prp1;
    entry[8*32 +: 64] = prp2;
    entry[10*32 +: 64] = {16'h0, slba};
    entry[12*32 +: 16] = 16'(lbas - 1);
    return entry;
  endfunction

  function automatic logic [511:0] data_command(swa_block block, logic [15:0] cid, logic [31:0] nsid,
                                                logic [63:0] window);
    logic [63:0] prp1 = window + {46'h0, slot_address(block.stream, block.slot)};
    return write_command(cid, nsid, prp1, block.lbas() * LbaBytes, block.lba, block.lbas());
  endfunction

  function automatic logic [511:0] index_command(int half, logic [47:0] lba, logic [15:0] cid,
                                                 logic [31:0] nsid, logic [63:0] window);
    logic [63:0] prp1 = window + {46'h0, half_address(half)};
    return write_command(cid, nsid, prp1, IndexLbas * LbaBytes, lba, IndexLbas);
  endfunction

  function automatic logic [127:0] completion_entry(logic [15:0] cid, bit phase, logic [14:0] status,
                                                    logic [15:0] sq_head);
    logic [127:0] entry = '0;
    entry[95:64] = {16'h0001, sq_head};
    entry[111:96] = cid;
    entry[112] = phase;
    entry[127:113] = status;
    return entry;
  endfunction

  function automatic string command_fields(logic [511:0] entry);
    return $sformatf("opcode 0x%02h cid %0d nsid 0x%0h prp1 0x%0h prp2 0x%0h slba 0x%0h nlb %0d",
                     entry[7:0], entry[31:16], entry[63:32], entry[6*32 +: 64], entry[8*32 +: 64],
                     entry[10*32 +: 64], entry[12*32 +: 16]);
  endfunction

endpackage
