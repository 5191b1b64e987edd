Architecture
============

Annan-SWA writes four camera streams to one NVMe SSD in an inspection logger. Each stream is cut into 8 KB
blocks, each block gets a CRC-32, and the SSD is told by an NVMe Write command to fetch the block from the
design. The SSD sits behind a PCIe controller outside the design. The controller reads submission entries and
block data through the fetch port, writes completion entries through the completion port and takes doorbell
writes from the doorbell output. Software configures the design over AHB-Lite.

Data flow
---------

A camera word is registered at the capture pins in its camera clock domain and crosses into the core domain
through the stream's FIFO. The packer joins four words into a 128-bit beat. The segment tracker counts beats
into blocks of 512, closes the last block of a frame short and gives each block its LBA and frame number, while
the CRC unit follows the beats. The beats are written into one of the stream's two 8 KB slots. A closed block
is announced to u_cmd, which writes a 64-byte Write command into the SQ and rings the SQ tail doorbell.

The SSD then reads the command and the block through the fetch port. u_router decodes each request, queues it
and passes it at once to its source, which is a partition's read port, the SQ or the index buffer. Beats return
through a 6-source mux to the fetch port in request order. Once the block is written, the SSD writes a
completion entry into the CQ through the completion port. u_cpl polls the CQ, finds the command's tag and
retires the blocks of each stream in the order in which they were announced, although the SSD completes them
in any order. Retiring a block frees its slot and adds a 16-byte record to the index buffer, which is written to
the SSD as a 2 KB command whenever one of its halves fills.

Ports, registers, memory formats and the outcomes of contention are specified in :doc:`interface`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - module
     - function
   * - ``swa_stream``
     - u_cap
     - swa_cap
     - capture registers at the pins, ``clk_cam`` domain
   * -
     - u_fifo
     - swa_cdc_fifo
     - 32 words of 35 bits (data, end of line, end of frame, frame dropped), Gray pointers, reset from both sides
   * -
     - u_packer
     - swa_packer
     - four 32-bit words to one 128-bit beat
   * -
     - u_segment
     - swa_segment
     - blocks of 512 beats (16 LBAs of 512 bytes), short last block of a frame, LBA, frame number, slot use
   * -
     - u_crc
     - swa_crc32
     - IEEE 802.3 CRC-32 over the valid bytes of a block, 128 bits a cycle
   * -
     - u_blkbuf
     - swa_blkbuf
     - two slots of 8 KB in two 1024x64 macros, bit-sliced, write and read arbitration
   * -
     - u_retbuf
     - swa_retbuf
     - return buffer of ``RETBUF_DEPTH`` beats, filled ahead of the grant
   * - ``swa_top``
     - u_stream0 to u_stream3
     - swa_stream
     - one partition per camera
   * -
     - u_cmd
     - swa_cmd
     - command builder, tag allocation, SQ memory, SQ tail doorbell
   * -
     - u_cpl
     - swa_cpl
     - completion handler, CQ memory, 16-entry tag table, retirement in frame order, CQ head doorbell
   * -
     - u_index
     - swa_index
     - index writer, index memory of two 2 KB halves
   * -
     - u_router
     - swa_router
     - fetch decode, request queue of 4, 6-source return mux, completion writes into the CQ
   * -
     - u_ahb
     - swa_ahb
     - AHB-Lite slave and register file
   * -
     - u_clkctl
     - swa_clkctl
     - root clock gates, idle and wake control, core reset synchronizer

Kit wrappers
------------

Kit cells are placed only behind wrappers. The IHP and sky130 wrappers have the same module names and ports,
and the file list (``rtl/ihp/`` or ``rtl/sky130/``) selects the kit, so one RTL gives both the IHP netlists and
the sky130 reference netlist. Clock gating is done only through ``swa_clkgate``, whose test enable is
``test_mode`` or ``scan_en``.

.. list-table:: IHP SG13G2
   :header-rows: 1

   * - wrapper
     - cells
     - read latency
     - notes
   * - swa_mem_1024x64
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1 cycle
     - ``A_DLY`` tied to 1, byte mask all ones, BIST inputs tied off
   * - swa_mem_512x64
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 cycle
     - as above
   * - swa_mem_256x64
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1 cycle
     - as above
   * - swa_clkgate
     - sg13g2_slgcp_1
     -
     - test enable on ``SCE``
   * - swa_sync
     - two sg13g2_dfrbpq_1
     - 2 cycles
     - both stages cleared asynchronously by ``rst_n``

.. list-table:: sky130 (reference netlist)
   :header-rows: 1

   * - wrapper
     - cells
     - read latency
   * - swa_mem_1024x64
     - four sky130_sram_2kbyte_1rw1r_32x512_8 (two deep, two wide)
     - 1 cycle
   * - swa_mem_512x64
     - two sky130_sram_2kbyte_1rw1r_32x512_8
     - 1 cycle
   * - swa_mem_256x64
     - two sky130_sram_1kbyte_1rw1r_32x256_8
     - 1 cycle
   * - swa_clkgate
     - sky130_fd_sc_hd__sdlclkp_1
     -
   * - swa_sync
     - two sky130_fd_sc_hd__dfrtp_1
     - 2 cycles

Memories
--------

The design holds eleven macros, eight in the partitions and three at the top. Each IHP macro is a strip with
all its signal pins on one long edge (Metal2), and it blocks Metal1 to Metal4 over its area.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - unit
     - count
     - contents
     - size (um)
     - clock to output, slow corner
   * - block buffer
     - swa_mem_1024x64
     - u_blkbuf
     - 2 per partition
     - address {slot, beat}, macro 0 holds bits 63:0 of each beat and macro 1 bits 127:64
     - 784.48 x 336.46
     - 7.27 to 7.41 ns
   * - SQ
     - swa_mem_512x64
     - u_cmd
     - 1
     - 64 entries of eight rows
     - 784.48 x 191.34
     - 6.42 to 6.56 ns
   * - index buffer
     - swa_mem_512x64
     - u_index
     - 1
     - two halves of 128 records
     - 784.48 x 191.34
     - 6.42 to 6.56 ns
   * - CQ
     - swa_mem_256x64
     - u_cpl
     - 1
     - 128 entries of two rows
     - 784.48 x 118.78
     - 5.15 to 5.29 ns

The clock-to-output ranges are the Liberty values for a sharp clock edge over the load range. They leave too
little of the period for logic after a read, so each macro output goes straight into a register placed at the
macro pins. The margin of the 1024x64 read path is derived in :doc:`clocking`, section Clock tree.

Placement
---------

The floorplan follows the data flow, and :doc:`floorplan` derives its sizes. In the partition the capture pins
sit at the west end of the port edge and the read port at its east end, with the two macros along the opposite
edge so that their pins face the logic and do not compete with the ports for one side. At the top the partitions
form two rows of two, the north row placed R0 with its port edge facing south and the south row placed MX with
its port edge facing north. The region between the rows carries the capture buses from the west edge and the
four read ports east to the router. The router, the return mux and the fetch, completion and doorbell pins sit
in a strip along the east edge.

Fetch path and latency
----------------------

The first beat of an uncontended request reaches the fetch port 7 cycles after the request register, against the
specification's limit of 10. The schedule keeps one register stage in the return mux between the sources and
the port.

.. list-table::
   :header-rows: 1

   * - edge
     - partition source
     - SQ or index source
   * - 0
     - fetch request register at the port
     - same
   * - 1
     - decode register, request and grant to the source
     - same
   * - 2
     - partition input register
     - macro samples the address of word 0
   * - 3
     - macro samples the address
     - word 0 read register, macro samples the address of word 1
   * - 4
     - read register at the macro pins
     - word 1 read register
   * - 5
     - partition ``rd_data`` register, through the return buffer bypass
     - beat assembled
   * - 6
     - return mux stage register
     - same
   * - 7
     - ``fetch_rsp`` register, first beat on the port
     - same

A request whose source's branch has been idle for 8 cycles or more takes one or two cycles more, gated or not,
and a stream request while its FIFO holds 4 words or more up to three more (:doc:`interface`, section
Latency), which still meets the limit. Later beats of a partition follow one per cycle, and the SQ and
index buffer, which are 64 bits wide, give one beat every two cycles.

Read-ahead and grants
---------------------

u_router passes each request to its source as soon as the request is queued, and the source reads ahead into its
return buffer. A partition holds two requests and ``RETBUF_DEPTH`` beats. The router grants the return mux with a
one-cycle ``rd_ready`` to the source whose request is next in return order, and may grant the next source before
the current burst ends. A source starts its burst only when it can send all its beats without a gap. A partition's burst follows the
previous burst without an idle cycle when that burst spans 4 cycles or more, and an SQ, index or error burst
starts at least two cycles after the previous one ends. The rule for the time of the next grant is given in
:doc:`interface`, section Read requests and grants.

``RETBUF_DEPTH`` must cover the grant's round trip, about six cycles, plus the macro cycles that capture writes
take in the meantime. Six is the smallest depth allowed and eight is planned.

Sharing the block buffer
------------------------

Capture writes and read bursts share the two single-port macros of a stream. At full rate a stream delivers
0.72 words per core cycle, which is one beat in about 5.5 cycles, so in a block period the macros spend 512
cycles writing and 512 reading out of 2,841.

The write path moves one beat per cycle. The FIFO holds entry i in bank i mod 4, so its four oldest words come
from four 8:1 multiplexers and a rotation by the low bits of the read pointer, and the read pointer advances by
up to four words a cycle. The packer takes a whole beat at once, four words or fewer through the frame's last
word, and otherwise waits, so it holds no partial beat. The segment tracker takes a beat into its write
register in the cycle in which the beat before is written. A drop still discards one word per cycle, because
the drop counts frames word by word.

The read pointer shown to the capture side is a separate count that follows the read pointer by one word per
core cycle, so its Gray code still changes one bit at a time. It can only show the capture side less room than
there is. Because it gains on the camera, which writes at most one word per core cycle, the capture side never
sees more words than the FIFO held at some earlier cycle, and the margins below hold for what it sees.

A capture write takes the macros in every cycle that no read is urgent (:doc:`interface`, section Read
requests and grants). Every start of a burst leaves the FIFO room for the words that arrive while its reads
hold the macros. Counted words are those of the level register, and up to 3 more are still in the write
pointer's synchronizer and that register.

.. list-table::
   :header-rows: 1

   * - start
     - words at the start
     - macro cycles of its reads
     - words arriving
     - words moved on
     - entries used at most
   * - nominal, fewer than 4 words counted
     - 3 + 3
     - 32
     - 24
     - none needed
     - 30
   * - uncontended, reads first below 12 words
     - 11 + 3
     - 35, 3 of them left to writes
     - 26
     - 12, by those 3 writes
     - 28
   * - other requests, ``RETBUF_DEPTH`` - 1 beats ahead
     - 3 + 3, since the read-ahead yields to every waiting write
     - 32, 6 of them left to writes
     - 24
     - none needed
     - 30

The arriving words are the camera edges in the given number of 9.7 ns cycles at 13.468 ns, rounded up. A burst
therefore cannot overfill the FIFO while the stream has a free slot, except for a burst that starts just as the
release of a held slot restarts the write path with 20 words or more in the FIFO. Such a burst leaves capture
about 3 of its macro cycles, and the FIFO can then overflow (:doc:`interface`, section Contention).

Between two uncontended requests the macros are free for at least six cycles, from the last read of one burst to
the first of the next. In them the write path moves up to 24 words while at most 5 arrive, so even a FIFO that
held 30 words at the last read holds at most 11 when the next request arrives. An uncontended request therefore
reads first and meets the latency bound, also with the camera at full rate. The margin does not hold when the
release of a held slot restarts a write path that had stopped while the FIFO filled, and a request that arrives
then misses the bound (:doc:`interface`, section Latency).

Sustained rate
--------------

The four cameras are genlocked, so the four streams close a block within a few cycles of each other, once per
block period. The SSD must fetch the four blocks and their commands, and complete them, before the second slot
of each stream fills.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - capture rate
     - 1,188 MB/s
     - 4 cameras x 74.25 MHz x 4 bytes
   * - fetch port rate
     - 1,648 MB/s
     - 16 bytes x 103 MHz
   * - block period
     - 2,841 core cycles (27.6 us)
     - 8,192 bytes at 297 MB/s per stream
   * - data beats per period
     - 2,048
     - four blocks of 512 beats
   * - SQ reads per period
     - 32 cycles
     - four 64-byte entries at one beat every two cycles
   * - index reads per period
     - about 8 cycles
     - a 2 KB half and its entry (264 cycles) every 32 periods
   * - port cycles, bursts back to back
     - about 2,100
     - sum of the three lines above, and two idle cycles before each SQ burst
   * - port cycles, 4 idle cycles per request
     - about 2,370
     - 2,100 plus 4 x 68 requests (64 data reads of 512 bytes, 4 SQ reads)
   * - left for the SSD
     - about 470 cycles (4.6 us)
     - block period less 2,370

The allowance of four idle cycles per request is margin for a controller that does not keep the request queue
full. With 128-byte reads the same allowance would need more than 3,100 cycles, more than the block period,
which is why a partition's burst must follow the burst before it without a gap.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - final cells, after clock tree, repair and routing
     - flops
     - cell area after scan
     - macros
     - macro area
   * - ``swa_stream``, each
     - 15,000
     - 18,247
     - 2,700
     - 300,000 um2
     - two 1024x64
     - 527,900 um2
   * - ``swa_top``, without partitions
     - 17,000
     - 26,795
     - 3,000
     - 330,000 um2
     - two 512x64, one 256x64
     - 393,400 um2
   * - all levels
     - 77,000
     - 99,783
     - 13,800
     - 1,530,000 um2
     - eleven
     - 2,505,000 um2

The final counts are those measured on the ECO databases of the release build of commit 752aa63. All
other figures are estimates. At the specification's utilization of 52% (cells and macros over core area) a
partition core needs about 1.59 mm2. The top then holds 6.37 mm2 of partitions and 0.72 mm2 of its cells
and macros, which at 50% gives about 14.2 mm2. The outlines are fixed from measured areas at RTL freeze.

The flop estimate of the partition is probably low. The FIFO (1,088 flops), the return buffer (1,024 at a depth
of 8), the port registers (424) and the read registers at the macro pins (128) come to 2,664 before the packer,
segment tracker, CRC unit and control are counted.

``RETBUF_DEPTH`` moves the size most. Each entry adds 128 flops and a 128-bit input to the read mux, about 300
cells, so one step changes the total by about 1,200 cells and the allowed range of 6 to 12 spans about 7,000.
The depth is set after the first synthesis, within that range, to bring the placed total nearest 77,000. At
depth 8 the placed total was 75,999 cells (4 x 14,603 + 17,587), and one step adds about 1,400 placed cells, so
the depth is 9. The core domain of a partition must also fit its scan chains of 512 flops
(:doc:`clocking`, section Scan).

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk
     - handling
   * - a 1024x64 read takes 7.4 ns of the 9.7 ns period
     - read registers at the macro pins, macro clock pins on an early branch
   * - the root gate enables lose the clock tree's insertion delay
     - enable registers on the balanced tree beside the gates, so only a short hop loses it
   * - the 6-source, 128-bit return mux lies toward the east edge
     - registered partition outputs, one mux stage near the east end, 7 of 10 cycles used, read-ahead so that
       a partition's burst follows the burst before it without a gap
   * - macro pins and ports both want the logic side
     - macros along the far edge of the partition, ports on the opposite edge
   * - the top is sparse at 50% utilization
     - top logic kept near the router and along the middle region by placement density
   * - the partition's flops may outgrow its scan chains
     - flop count measured at the first synthesis; at depth 9 the core domain needed a sixth chain, so the
       partition has ten scan ports
