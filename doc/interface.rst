Interface
=========

Annan-SWA is seen from outside through five port groups at ``swa_top``: four capture ports, the fetch port, the
completion port, the doorbell output and an AHB-Lite slave. Inside, each stream partition ``swa_stream`` meets
the top through a block interface, a slot release and a read port. This chapter gives every port, register and
memory format, and the outcome wherever two requests meet on one address or resource. Byte order is little
endian throughout: byte 0 of a 128-bit beat is bits 7:0, and word 0 is bits 31:0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk_core``
     - core and AHB-Lite clock, 9.7 ns
   * - ``rst_core_n``
     - core reset, active low, asserted asynchronously and released synchronously to ``clk_core`` by the system
   * - ``clk_cam0`` .. ``clk_cam3``
     - capture clocks, 13.468 ns, asynchronous to the core and to each other. A capture clock may stop between
       two edges and resume.
   * - ``rst_cam0_n`` .. ``rst_cam3_n``
     - capture resets, active low, asserted asynchronously, released through a synchronizer in their own domain

Core reset
~~~~~~~~~~

u_ahb's front end uses ``rst_core_n`` directly. Every other core register is reset by ``rst_core_n`` through
the core reset synchronizer in u_clkctl (two ``clk_core`` cycles of release delay). The synchronized reset is
called the internal core reset below. While it is asserted:

* ``fetch_req_ready`` and ``cpl_ready`` are low, and ``fetch_rsp_valid`` and ``db_valid`` are low;
* an AHB-Lite transfer to any register other than ``ID`` and ``STATUS`` is held in its data phase with
  ``ahb_hreadyout`` low until the internal core reset ends, and then completes normally (an unmapped or
  wrongly sized transfer is held the same way and then answered with ERROR);
* every stream's FIFO is held empty from both sides, and each capture side stores nothing. The capture side
  keeps its frame position (see Capture port), so a stream enabled after the core reset starts with the first
  word of the next frame.

A core reset returns every unit to idle and forgets every command in flight. The SSD's I/O queues must be
considered invalid: software deletes and creates them again on the SSD before setting ``CTRL.run``. After the
internal core reset ends, u_cpl writes zeros to all 256 rows of the CQ memory with ``cpl_ready`` low
(256 cycles), and only then sets ``STATUS.ready``. From then until ``CTRL.run`` is set, u_cpl takes every
``cpl_`` entry and drops it, with no CQ write, poll, doorbell or error count. The clear alone cannot stop a
completion of the old queues that the controller delivers late; this rule relies on the controller delivering
every SSD write of the old queues before their deletion completes. The expected phase starts at 1, the CQ head at 0, the SQ tail
at 0, and every tag is free.

Capture reset
~~~~~~~~~~~~~

A capture reset of one stream alone drops that stream's frame in progress. Every frame that loses a stored word
to the reset is counted once in ``LOST`` and takes a frame number, whatever the offset of the reset to the
capture clock and to the core clock. A stored word is lost when the reset finds it in the FIFO, crossing to the
core side or in the packer, and a frame that is being stored (its first word has been written into the FIFO and
its ``eof`` has not) is lost with it. A reset therefore counts each frame of which it finds stored words, for
example two when it finds the end of one frame and the first words of the next, and none when it finds no
stored word and no frame being stored. A frame already counted by an overflow or disable drop is not counted
again, and a word that a stopped capture clock held back past the end of a disable drop's flush is not counted
(section Capture port). The next stored frame's number is one more than that of the last frame counted.

A word is written into the FIFO on the camera edge after the one that samples it at the pins. Words are still
written into the FIFO on the first two camera edges after the reset asserts, or on the first three when the reset
asserts within the setup time of the first edge. They are dropped with the frame, so a frame whose first word is
written on one of those edges is counted.

Blocks of a dropped frame that were already announced to u_cmd are written and retired normally, and the partial
block is discarded and never announced. The other streams carry on. After the reset the capture side does not
know where the camera is in its frame, so it discards words up to and including the next word with ``eof`` high,
and the next block starts on a frame boundary. A camera that starts sending only after the capture reset has
ended therefore loses its first frame.

While the partition's core clock runs, the capture side is ready again soon after a short capture reset. After
a reset of one camera cycle, an eof that comes 8 or more camera cycles after ``rst_camN_n`` rises is seen, and
the frame after it is stored if it starts 12 or more camera cycles after the rise and the stream is enabled.
The drop discards one word per core cycle, so each word that it still has to discard after the rise can delay
that frame by one core cycle.

The FIFO is cleared by the internal core reset alone, on both sides, and its capture side leaves reset through a
synchronizer of the core reset in the capture domain. A capture reset clears no FIFO pointer or word. It reaches
each domain through a synchronizer that holds even a short reset until its clock runs, and a second synchronizer
after it, so the capture control stops on a capture clock edge and the core side learns of the reset on a core
clock edge. The core side then drops the frame as a disable drop does, without the 16-cycle wait. It discards
every word in the packer and the FIFO, and its flush ends only when the FIFO is empty and the capture side shows
the enable low in the core domain, so that every word written before the capture side stopped is discarded by this
drop. The capture side stores again only after that drop has finished. Once the FIFO and the packer are empty, the
drop waits only for the capture side, which needs capture clock edges, and for the reset to end. During that wait
the stream holds nothing and is not busy (``sts_busy``, ``STATUS.busy``), so a stopped capture clock does not hold
the stop sequence, and words that the capture side writes when its clock runs again are discarded by the drop.
While the core branch is gated, the reset is held until the branch runs again, and the capture side's enable is
cleared at once so that no frame is stored before the drop.

A stream can also be enabled while its capture reset is held. It stores nothing until the reset has ended, and a
disable while the reset is still held starts a disable drop that finds nothing to discard. After its 16-cycle
wait and the flush of the empty FIFO, that drop too waits only for the reset to end and is not busy, so a camera
held in capture reset never holds ``STATUS.busy`` or the ring registers of its stream.

Test mode
~~~~~~~~~

With ``test_mode`` high, every reset synchronizer is bypassed so that ``rst_core_n`` and ``rst_camN_n`` control
their registers directly, and every clock gate is transparent. ``scan_en`` selects shift. Neither is used in
functional mode, where both must be low.

Capture port
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``camN_data[31:0]``
     - in
     - pixel word
   * - ``camN_valid``
     - in
     - word present in this ``clk_camN`` cycle
   * - ``camN_eol``
     - in
     - last word of a line, qualified by ``camN_valid``
   * - ``camN_eof``
     - in
     - last word of a frame, qualified by ``camN_valid``

The port has no ready. The capture side follows the camera's frame position in its own clock domain,
whether or not the stream is enabled: the word after a word with ``eof`` is the first word of a frame. Only a
capture reset clears the position, which is then unknown until the next ``eof``. A core reset and
``CTRL.enable[N]`` leave it as it is.

A frame is stored whole or not at all. Storing starts at a frame's first word when the stream is enabled
(``CTRL.enable[N]``, synchronized into the capture domain), the capture side and the core side are out of
reset, and the core side has finished any earlier drop. From then every word with ``camN_valid`` high is
stored, in arrival order, four to a beat, word 0 first, up to and including the word with ``eof``. A frame
that is in progress when the stream is enabled is not stored, and capture starts with the next frame. A frame
may end on any word. A frame that does not end on a block boundary must be followed by at least one block time
(27.6 us at full rate) with ``camN_valid`` low.

A word that finds the FIFO full is dropped together with the rest of its frame, through its ``eof``, and sets
``STATUS.overflow[N]``. The core side stores the frame's words that were already in the FIFO, then drops the
frame as a capture reset does: its partial block is discarded and never announced, and ``LOST`` counts the
frame. Storing resumes with the first word of the first frame that starts after the drop has finished. A frame
that starts earlier is skipped as a frame in progress at enable is: it is not stored, gets no frame number and
is not counted in ``LOST``. Clearing ``CTRL.enable[N]`` while a frame is stored drops that frame in the same
way. The disable drop also discards words that are still in the FIFO 16 cycles after ``enable`` falls, so while
both slots are held it can take the end of the frame before as well. ``LOST`` then counts one frame, and each
of the two frames takes a frame number.

The disable drop waits those 16 cycles and then flushes the FIFO. It counts one frame in ``LOST`` if a frame is being
stored or words are in the FIFO or the packer when the wait ends, or if the flush then takes a word from the
FIFO. Every frame of which the drop discards a stored word takes a frame number. The flush ends in the first
cycle that finds the FIFO empty, and a word that reaches the core side after that is discarded with no count
and no frame number. While the capture clock runs, every word that the capture
side stores after ``enable`` falls reaches the core side within the wait. A capture clock that stops around the
disable can hold such a word back until the flush has begun. A word that reaches the core side in the flush's
first cycle is taken in the next cycle and counted, also when a capture reset follows. A word that reaches the
core side after the flush has ended can be held back only by a stopped capture clock. It is discarded, also
when a capture reset follows, and if it is the first word of a frame, that frame gets neither a count nor a
frame number. A capture reset during a disable drop counts in ``LOST`` each frame that the drop discards after
it, and the frame being discarded when it comes if that frame still has words in the FIFO and is not yet
counted.

A dropped frame is seen by software as a frame number whose announced blocks, if any, end without a block
that has the last flag. Each of those blocks is complete and has the CRC of its own bytes. No block ever holds
words of two frames.

Lines
~~~~~

``eol`` is carried through the FIFO with its word. The stream counts the words with ``eol`` in each frame, and
``LINES`` gives the count of the last frame that was stored whole. A dropped frame leaves it unchanged.

Blocks
~~~~~~

The words of a frame fill 8 KB blocks (512 beats). A block is closed when it is full or when the frame's last
word is stored; the last block of a frame is then short, its length is four bytes times its word count, and a
partial last beat is padded with zero words. A closed block is announced to u_cmd with its slot, LBA, frame
number, last flag, byte count and CRC-32.

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF, as for Ethernet) over the block's valid bytes in address order. The pad bytes are not included.

Frame numbers start at 0 after a core reset and count every frame whose storing started, dropped frames
included. A frame that was skipped because it was in progress at enable gets no number. Block
LBAs follow a ring per stream. The ring position p is 0 after a core reset, a closed block gets
``LBA_BASE + 16 * p``, and p then advances by one and wraps to 0 at ``LBA_BLOCKS``. A block that finds p at or
above ``LBA_BLOCKS``, because the ring was shortened, takes position 0 instead. Every block, short or full, uses
16 LBAs of the ring, and lost partial blocks use none. The sum is taken modulo 2^48.

Slots
~~~~~

Each stream has two slots of 8 KB. Blocks fill slot 0, slot 1, slot 0 and so on. A discarded partial block's
slot takes the next block. A slot is free again when
u_cpl releases it after the block's command has completed and the block has retired. A stream whose next slot
is not free stops writing to the macros, and its FIFO fills, after which the frame in progress is dropped (see
Capture port).

Fetch port
----------

The SSD reads submission entries, block data and index data through the fetch port. Addresses are byte
addresses within a 256 KB window, given in 16-byte beats (``fetch_req_addr[17:4]``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``fetch_req_valid``
     - in
     - request present
   * - ``fetch_req_ready``
     - out
     - request accepted in a cycle with both high
   * - ``fetch_req_addr[17:4]``
     - in
     - first beat
   * - ``fetch_req_beats[5:0]``
     - in
     - beats, 1 to 32; 0 is taken as 32
   * - ``fetch_req_tag[7:0]``
     - in
     - returned with every beat
   * - ``fetch_rsp_valid``
     - out
     - beat present; there is no ready, the controller takes one beat a cycle
   * - ``fetch_rsp_data[127:0]``
     - out
     - beat
   * - ``fetch_rsp_tag[7:0]``
     - out
     - the request's tag
   * - ``fetch_rsp_last``
     - out
     - last beat of the request
   * - ``fetch_rsp_error``
     - out
     - the request was outside a readable region; data is zero

A request must stay inside one 4 KB page. Responses return in request order, each request as its beats in
address order, one beat per cycle at most. Beats of one request from a stream buffer are returned in
consecutive cycles; the SQ and the index buffer are 64 bits wide and return one beat every two cycles. The
router queues up to four requests; ``fetch_req_ready`` is low while the queue is full and during the internal
core reset.

.. list-table:: Fetch window
   :header-rows: 1

   * - address
     - size
     - region
     - read
   * - 0x00000 + 0x4000 n + 0x2000 s
     - 8 KB
     - stream n, slot s
     - block data; beats past the block's byte count, and every beat of a free slot, read as zero
   * - 0x10000
     - 4 KB
     - SQ, 64 entries of 64 B
     - entry rows as written
   * - 0x11000
     - 4 KB
     - index buffer, halves at 0x11000 and 0x11800
     - records as written
   * - 0x12000
     - 2 KB
     - CQ, 128 entries of 16 B
     - not readable: error
   * - 0x12800 to 0x3FFFF
     - 
     - unmapped
     - error

A request whose first beat lies outside a readable region is answered with ``fetch_rsp_error`` high and zero
data on each of its beats, in its turn among the responses.

Latency
~~~~~~~

Uncontended, the first beat of a request appears on the fetch port 7 cycles after the cycle in which it is
accepted (the request is registered at edge 0 and the first beat at edge 7) while its source's clock branch has
been busy within the last 8 cycles. u_clkctl counts a branch as on only while its idle count is below 8, and the
router holds a request for a branch that is not on, so after 8 to 15 idle cycles the request takes 8 cycles and
after 16 or more it takes 9, whether the gate has closed or not. A stream request takes up to 10 cycles while the
stream's FIFO holds 4 words or more (section Read requests and grants). A request is uncontended when the router
holds no earlier request and no response is in flight, and the bound is 10 cycles for every uncontended request.

The design misses the bound in one case. A held slot stops the stream's write path while its FIFO fills, and
the release of a slot restarts it. While the FIFO then holds 12 words or more, capture writes take the macros
first, a beat per cycle. An uncontended request for the stream's other slot whose request register is set from
3 cycles before to about 7 cycles after the release register in u_cpl takes more than 10 cycles once the FIFO
held about 10 words at the release, and 16 cycles once it held 26 or more.

Completion port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``cpl_valid``
     - in
     - a completion entry is present
   * - ``cpl_ready``
     - out
     - entry taken in a cycle with both high
   * - ``cpl_addr[17:4]``
     - in
     - its address, in the CQ region
   * - ``cpl_data[127:0]``
     - in
     - the 16-byte completion entry

An entry whose address is outside the CQ region (0x12000 to 0x127FF) is taken and dropped, and counts in
``ERRORS.cpl_addr``. The CQ memory is 64 bits wide, so an entry takes two cycles to write and ``cpl_ready`` is
low in the cycle after each accepted entry. Row 2k (dwords 0 and 1) is written first, then row 2k+1. ``cpl_ready`` is also low during the internal core reset and the
CQ clear that follows it.

Doorbells
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``db_valid``
     - out
     - a doorbell write in this cycle; there is no ready
   * - ``db_cq``
     - out
     - 0 for the SQ tail doorbell, 1 for the CQ head doorbell
   * - ``db_value[15:0]``
     - out
     - the new SQ tail (0 to 63) or CQ head (0 to 127)

The SQ tail doorbell is rung once for each command, after its last row is in the SQ memory. The CQ head
doorbell is rung after each completion entry is consumed, with the head past that entry.

Queues and commands
-------------------

The SSD namespace is formatted with 512-byte LBAs. Software creates one I/O submission queue of 64 entries at
window address 0x10000 and one I/O completion queue of 128 entries at window address 0x12000 on the SSD,
addressed through the host address in ``WINDOW``, and gives the namespace in ``NSID``.

Command
~~~~~~~

u_cmd writes one NVMe Write command (opcode 0x01) per block and per index half. The 64-byte entry is written as
eight 64-bit rows, row 0 first. Unlisted fields are zero.

.. list-table::
   :header-rows: 1

   * - dword
     - field
     - value
   * - 0
     - opcode, PSDT, CID
     - 0x01 in bits 7:0, PRPs (PSDT 0), CID = tag (0 to 15) in bits 31:16
   * - 1
     - NSID
     - ``NSID``
   * - 6, 7
     - PRP1
     - ``WINDOW`` + the buffer's window address
   * - 8, 9
     - PRP2
     - PRP1 + 0x1000 when the transfer is longer than 4 KB, else zero
   * - 10, 11
     - SLBA
     - the block's LBA (index: the index ring's LBA)
   * - 12
     - NLB
     - bits 15:0 = LBAs - 1; a block uses ceil(bytes / 512) LBAs, an index half 4

Completion entry
~~~~~~~~~~~~~~~~

u_cpl reads dword 3 of each entry (row 2k+1 of the CQ memory, bits 63:32): CID in bits 15:0, phase in bit 16,
status in bits 31:17. Dwords 0 to 2 are not read.

Tags and retirement
~~~~~~~~~~~~~~~~~~~

Every command holds one of 16 tags from its SQ write until it retires. A tag holds the block's stream, slot,
LBA, frame, last flag, byte count and CRC, or the index half. At most eight data commands (four streams, two
slots) and two index commands can be in flight, so a free tag is always found.

u_cpl polls the CQ entry at its head until the entry's phase equals the expected phase. It then consumes the
entry, advances the head (mod 128, inverting the expected phase at the wrap) and rings the CQ head doorbell.
An entry whose CID is 16 or more, or names a free tag or a tag already completed, is counted in
``ERRORS.unknown_tag``. It is consumed like any other entry, with no effect on the tags. A known CID marks its tag complete with its status. The count
is a diagnostic only: a CID that names a free tag is counted only if no new command has taken that tag before
the entry is consumed, so the SSD must return only CIDs that it has fetched. u_cmd never reads the SQ head from
the completions. The SQ cannot overflow because at most 16 commands are in flight against 64 entries, and the
CQ likewise holds at most 16 unconsumed entries of 128.

Blocks retire in announcement order within each stream, although completions arrive in any order: a
complete block retires only when the stream's older blocks have retired. Retiring a block writes its index
record, releases its slot to the stream and frees its tag. A block whose status is not zero retires the same
way, is marked in its index record and counts in ``ERRORS.status`` when its completion is consumed. An index command retires on completion and
frees its half; a non-zero status on it also counts in ``ERRORS.status``, and its records are not written again.

A closed index half takes the next free tag before any block does, and halves are issued in the order in
which they closed, so the index ring stays in order even when both halves wait for a tag.

Index
~~~~~

Each retired block adds one 16-byte record to the current index half.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - LBA
   * - 61:48
     - byte count
   * - 63:62
     - stream
   * - 95:64
     - CRC-32
   * - 125:96
     - frame number, bits 29:0
   * - 126
     - last block of its frame
   * - 127
     - completion status was not zero

A half of 128 records is written to the SSD as one 2 KB command (4 LBAs at the index ring's next LBA) when it
fills, or on ``CTRL.flush`` when it holds at least one record, in which case the half is closed with the records
already written and the rest of it reads as zero. A record whose retirement starts in the cycle of the flush
waits for the next half. After a core reset the first record goes to half 0.
The next records go to the other half. While both halves wait for their commands, one more block can retire,
its record held in u_cpl until a half is open, and later retirements wait. A flush while the current half is
closed has no effect.
Index LBAs follow their own ring in the same way: a half gets ``IDX_BASE + 4 * q``, where q is 0 after a core
reset and advances by one with each half and wraps to 0 at ``IDX_BLOCKS``, and a half that finds q at or above
``IDX_BLOCKS`` takes position 0.

Contention
----------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - stream macros
     - capture write against fetch reads
     - A read burst, once started at the port, is never interrupted there: the partition starts it only when
       it can send every beat without a gap. Capture writes take the macro cycles that the return buffer can
       spare, one beat in each, so that the FIFO does not overflow while a slot is free. A frame is dropped
       when the SSD falls behind and both slots are full, and also when the release of a held slot finds 20
       words or more in the FIFO and a request for the other slot, made a few cycles before it, starts its
       burst as the write path restarts, which leaves capture about 3 of the burst's macro cycles. Beats of a
       slot that is still being filled read the memory as it is. The SSD reads only announced blocks.
   * - SQ memory
     - command row writes against fetch reads
     - A fetch read goes first and the write waits a cycle. A fetch of an entry that no doorbell has announced
       returns whatever its rows hold at the read; the order between the two is free.
   * - CQ memory
     - ``cpl_`` writes against u_cpl reads and the clear
     - An accepted entry's two row writes go first; u_cpl's read waits, so a poll never sees half an entry.
       The clear after reset runs with ``cpl_ready`` low, so nothing meets it.
   * - index memory
     - record writes against fetch reads
     - A fetch read goes first and the record write waits. The SSD reads only a half whose command has been
       issued, which is never written until that command retires.
   * - registers
     - AHB-Lite write against a running stream
     - ``LBA_BASE`` and ``LBA_BLOCKS`` of a stream are refused with an ERROR response, and keep their value,
       while the stream is enabled, while its partition is busy (it holds words, a block, a read request or a
       beat) and while a block of it has not been released, a block waiting for ``CTRL.run`` included.
       ``WINDOW``, ``NSID``, ``IDX_BASE`` and ``IDX_BLOCKS`` are refused while ``CTRL.run`` is set.
       ``IDX_BASE`` and ``IDX_BLOCKS`` are also refused while an index half has closed and not retired, while
       a record waits in u_cpl and while a flush is pending.
   * - u_cmd
     - blocks of several streams and an index half ready together
     - The index half goes first, then the streams in round-robin order.

Registers
---------

The AHB-Lite slave takes 32-bit transfers (``ahb_hsize`` 2) at word addresses. A transfer of another size, to an
unmapped address, a write to a read-only register or a refused write gets the two-cycle ERROR response and
has no effect. Writes complete with no wait state. Reads complete with one wait state, in which the selected
register is copied into the register that drives ``ahb_hrdata``, so the read data leaves the block from a
register. Core reset adds wait states to both, as stated there. Unlisted bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5357_4131
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - bits 3:0 enable per stream; bit 8 run (commands may be issued; clearing it stops only the issue of new
       commands, while completions are still taken and blocks retire); bit 16 flush (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 ready (CQ clear done); bits 7:4 overflow per stream (sticky until a core reset); bits 11:8
       active per stream; bit 12 busy; bits 20:16 tags in flight
   * - 0x010, 0x014
     - WINDOW
     - RW
     - 0
     - host address of the fetch window, bits 31:0 and 63:32; bits 17:0 are not stored and read as zero
   * - 0x018
     - NSID
     - RW
     - 1
     - namespace
   * - 0x020 + 0x10 n
     - LBA_BASE_LO n
     - RW
     - 0
     - stream n ring base LBA, bits 31:0
   * - 0x024 + 0x10 n
     - LBA_BASE_HI n
     - RW
     - 0
     - bits 47:32 in bits 15:0
   * - 0x028 + 0x10 n
     - LBA_BLOCKS n
     - RW
     - 1
     - ring length in blocks, bits 23:0; must not be written as 0, which has no defined ring
   * - 0x02C + 0x10 n
     - STREAM n
     - RO
     - 0
     - bits 15:0 LOST (frames lost), bits 31:16 LINES, each modulo 2^16
   * - 0x060, 0x064
     - IDX_BASE
     - RW
     - 0
     - index ring base LBA, bits 31:0 and 47:32
   * - 0x068
     - IDX_BLOCKS
     - RW
     - 1
     - index ring length in halves, bits 23:0; must not be written as 0
   * - 0x070 + 4 n
     - RETIRED n
     - RO
     - 0
     - blocks of stream n retired, modulo 2^32
   * - 0x080
     - ERRORS
     - RO
     - 0
     - bits 7:0 status (completions with non-zero status), bits 15:8 unknown_tag, bits 23:16 cpl_addr;
       each saturates at 255

``STATUS.busy`` is set while any ``CTRL.enable`` bit is set, while a stream holds a stored word or a block that
has not retired or is dropping a frame (apart from a drop that has emptied the FIFO and the packer and waits only
for the capture side or for a capture reset to end, section Capture reset), while a record waits in u_cpl for an
open half, and while an index half that has been closed has not retired. It is clear otherwise. A read of
``STATUS`` sees the effect of every register write that completed before its address phase, so software can poll
it right after a write to ``CTRL``.

Partition interface
-------------------

The ports of ``swa_stream`` below are internal to the design. Every signal port except clocks, resets,
``scan_en`` and ``test_mode`` is registered inside the partition next to its pin. The top registers what it
sends and receives as well, except the capture buses, which cross the top as wires from its west edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``cam_data[31:0]``, ``cam_valid``, ``cam_eol``, ``cam_eof``
     - in
     - ``clk_cam``
     - capture port of the stream
   * - ``clk_cam``, ``rst_cam_n``
     - in
     - 
     - capture clock and raw capture reset
   * - ``cfg_enable``
     - in
     - ``clk_core``
     - ``CTRL.enable[n]``, also synchronized into the capture domain inside the partition
   * - ``cfg_lba_base[47:0]``, ``cfg_lba_blocks[23:0]``
     - in
     - ``clk_core``
     - static while the stream is enabled or holds blocks
   * - ``sts_active``
     - out
     - ``clk_cam``
     - capture activity: high from a cycle with ``cam_valid`` until 32 ``clk_cam`` cycles after the last one;
       cleared by the core reset and not set while it is asserted, and kept over a capture reset so that words
       still in the FIFO keep the core branch awake
   * - ``sts_overflow``
     - out
     - ``clk_cam``
     - a word was dropped at a full FIFO; sticky until a core reset, or until the third ``clk_cam`` edge
       after a capture reset asserts
   * - ``sts_busy``
     - out
     - ``clk_core``
     - the partition holds words, a block, a request or a beat, or is dropping a frame (section Capture
       reset gives the drops that do not count)
   * - ``sts_lost_frames[15:0]``, ``sts_lines[15:0]``
     - out
     - ``clk_core``
     - ``LOST`` and ``LINES``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 
     - the partition's gated core clock and the internal core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 
     - 
     - scan; chains are stitched in the layout
   * - ``blk_*``
     - out
     - ``clk_core``
     - block announcement, see below
   * - ``rel_valid``, ``rel_slot``
     - in
     - ``clk_core``
     - a one-cycle pulse frees the slot
   * - ``rd_req_*``, ``rd_ready``
     - in
     - ``clk_core``
     - read requests and their grants
   * - ``rd_valid``, ``rd_data[127:0]``, ``rd_last``
     - out
     - ``clk_core``
     - read beats

Block announcement
~~~~~~~~~~~~~~~~~~

``blk_valid`` rises when a block is closed and stays high, with ``blk_slot``, ``blk_lba``, ``blk_frame``,
``blk_last``, ``blk_bytes`` (4 to 8192) and ``blk_crc`` stable, until the partition has seen ``blk_ready``.
Both ends register these signals, so the handshake is a pulse: u_cmd takes the block with a one-cycle
``blk_ready`` pulse and raises ``blk_ready`` again only after it has seen ``blk_valid`` low. ``blk_valid`` stays
high for one cycle after the partition registers the pulse, showing the same block, and is then low for at
least one cycle. After ``blk_valid`` falls, ``blk_slot``, ``blk_lba``, ``blk_frame``, ``blk_last``,
``blk_bytes`` and ``blk_crc`` keep the taken block's values until the next block is announced or the internal
core reset clears them. A stream announces its blocks in order, and has at most two announced and unreleased
blocks.

Read requests and grants
~~~~~~~~~~~~~~~~~~~~~~~~

A request (``rd_req_slot``, first beat ``rd_req_beat``, ``rd_req_beats`` from 1 to 32, 0 meaning 32) is a
one-cycle ``rd_req_valid`` pulse. The partition holds up to two requests and reads ahead for them into its
return buffer of ``RETBUF_DEPTH`` beats. ``rd_req_ready`` is high while its queue has room; because it reaches
the router a cycle late, the router itself never has more than two requests of one partition that have not
finished their bursts. Requests stay inside one 256-beat half of a slot.

The partition shares its macros between capture writes and reads. Capture writes move one beat per cycle from the
FIFO to the macros in every cycle that no read takes. A burst starts at once when the FIFO holds fewer than 4
words and two beats are in hand, which gives the nominal latency. Otherwise a request that is granted as it
arrives at an empty queue, as every uncontended request is, starts with five beats in hand, three cycles later
than nominal, and reads them before any capture write while the FIFO holds fewer than 12 words. From 12 words on
capture writes go first until the FIFO holds fewer than 12 again, and the request still starts with five beats in
hand. The burst of every other request waits until ``RETBUF_DEPTH`` - 1 beats have been read ahead while the FIFO
holds 4 words or more. In every case capture writes take macro cycles inside the burst while the read-ahead stays
two beats or more ahead of the port. A request that finds the FIFO behind can therefore wait longer than the
nominal latency, and longer than the bound when it is contended or in the case after a slot release that section
Latency names.

``rd_ready`` is a one-cycle grant for the partition's oldest ungranted request. The router grants a request
when it is next in return order. After its grant, the partition sends the request's beats on
``rd_valid``/``rd_data`` in consecutive cycles, ``rd_last`` with the last one, and it starts the burst only
when it can send every beat without a gap. The first beat can leave the partition's output register two
cycles after the grant leaves the router's register (the grant is registered at the partition's pin, and the
beat at its output). The router's return mux register is the top's register for ``rd_data``, so a beat that a
grant at edge t can release is in that register at edge t + 3 at the earliest. The router grants the next request, in whatever source, as soon as the next burst
can no longer overlap the current one: when the first beat of an N-beat burst is in its return mux register at
edge T, it may grant the next request at edge T + S - 3, where S is the burst's span in cycles (N for a
partition and for an error response, 2N - 1 for the SQ and the index buffer), or at edge T + 1 when S is 3 or
less. A partition's burst therefore follows a burst that spans 4 cycles or more without an idle cycle. The SQ
and index sources take five cycles from grant to the return mux register, so an SQ, index or error burst
starts at least two cycles after the previous burst ends.

Between bursts ``rd_valid`` and ``rd_last`` are low, and ``rd_data`` keeps the last beat sent until the next
burst starts or the internal core reset clears it.

Uncontended timing, counted from the router's fetch request register (edge 0): decode and the request to the
source at edge 1 (request and grant together), the partition's input registers at edge 2, the macros sample
the address at edge 3, the read registers at the macro pins at edge 4, the partition's ``rd_data`` register at
edge 5, the router's return mux register at edge 6 and ``fetch_rsp_data`` at edge 7. The SQ and index sources
inside the top follow the same schedule for their first beat.

Clock gating and wake
---------------------

u_clkctl holds five root clock gates, one for each partition and one for u_cmd, u_cpl and u_index together. The
router's port registers, u_ahb's front end, u_clkctl and the wake synchronizers run on the free clock, and local
gates in u_router and u_ahb stop the registers behind them while no transfer is in flight (:doc:`clocking`). A
root gate's enable register is reset to 1 and is cleared only after its branch has been idle for 16 cycles: for a
partition, no ``sts_busy``, no synchronized ``sts_active``, no request queued for it in the router and no block of
it in flight; for the command branch, no tag in flight, no block announced, no index record pending, the CQ clear
done, no ``cpl_valid``, no flush pending and no SQ or index request queued in the router. A write to ``CTRL`` or
to a stream's ring registers also keeps that partition awake for 16 cycles, so that the configuration reaches it.
Any of these sets the enable again. Counting idle cycles as section Latency does, ``cpl_ready`` stays high while
the command branch wakes after 8 or 9 idle cycles, is low for 3 cycles after 10 to 15 and for 4 after 16 or more.
The router holds a request or a completion for a branch that is not on until its enable register is set, so gating
never loses a transfer; it adds up to two cycles to the latency of a request (section Latency). A gated branch
keeps all its state.
