Floorplan
=========

Both levels are sized from the area that synthesis and scan replacement give, so the outlines follow the RTL
until it is frozen. Utilization is counted as in the specification: standard cells, macros and, at the top,
the hardened partitions, over the core area. The floorplan scripts (``flow/swa_stream/floorplan.tcl`` and
``flow/swa_top/floorplan.tcl``) find every partition and macro by its master and every pin by its port name,
and place them by the rules below. The figures in this chapter are those of the current RTL.

Partition
---------

The core of ``swa_stream`` is 2:1 at 52% utilization.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement
     - 315,776 um2
   * - two RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um each)
     - 527,892 um2
   * - core area at 52%
     - 1,622,400 um2
   * - core, 2:1
     - 1801.44 x 899.64 um
   * - die, with 7.68 um beside and 7.56 um above and below the core
     - 1816.80 x 914.76 um

The width is rounded to the 0.48 um site and the height to the 3.78 um row. The two macros stand R0 side by side
against the north edge of the core, flush with it, and are centred with one halo (40 um) between them. Every
signal pin of the kit's macros lies on its bottom edge, so in R0 at the north edge the pins face south into the
logic. Rows are cut within the 40 um halo of each macro, and row ends shorter than 60 um beside the macros are
removed, because they would only hold stray cells.

All signal pins lie on the south edge, the port edge, on Metal4 and spread evenly between 20 um from either
corner of the core. They run in the order of the port list from the west end, so that data flows from the
capture pins at the west end through the FIFO, packer, segment tracker and CRC up to the macro pins, and from
the read registers at the macro pins through the return buffer to the read port at the east end.

.. list-table::
   :header-rows: 1

   * - group, from the west end
     - ports
   * - capture
     - ``cam_data``, ``cam_valid``, ``cam_eol``, ``cam_eof``, ``clk_cam``, ``rst_cam_n``
   * - configuration and status
     - ``cfg_*``, ``sts_*``
   * - clock, reset and test
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - block interface
     - ``blk_*``
   * - slot release
     - ``rel_valid``, ``rel_slot``
   * - read port
     - ``rd_req_*``, ``rd_ready``, ``rd_valid``, ``rd_data``, ``rd_last``

Signals route on Metal1 to Metal5. The grid has Metal1 rails joined by via stacks to upright TopMetal1 straps
(2.2 um wide, 50.4 um pitch), which are also the partition's supply pins. Over each macro, level Metal5 straps
(1.6 um wide, 16.8 um pitch) cross the macro's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and join the TopMetal1 straps. ``VDD!`` covers only the bottom 38.8 um of a macro, so the Metal5 pitch is kept
below half of that.

Top
---

The core of ``swa_top`` is 4:3 at 50% utilization. The four partitions fill the west in two rows of two, with a
30 um channel between the two partitions of a row. The middle region between the rows and the east strip take
the rest of the height and width.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - four partitions (1816.80 x 914.76 um each)
     - 6,647,745 um2
   * - top macros (two 512x64 of 784.48 x 191.34 um, one 256x64 of 784.48 x 118.78 um)
     - 393,388 um2
   * - top standard cells after scan replacement
     - 321,944 um2
   * - core area at 50%
     - 14.73 mm2
   * - core, 4:3
     - 4431.36 x 3322.62 um
   * - middle region, core height less two partition rows
     - 1493 um
   * - east strip, core width less two partitions and one channel
     - 768 um
   * - die, with the same margins as the partition
     - 4446.72 x 3337.74 um

The north row (u_stream0 west, u_stream1 east) stands R0 against the north edge with its port edge facing
south, and the south row (u_stream2, u_stream3) stands MX against the south edge with its port edge facing north.
All four port edges therefore face the middle region, which carries the capture buses from the west pins to
each partition's capture pins and the four read ports east to the router.

The three top macros stand at the east end of the middle region, east edge in line with the partitions' east
edge, below u_stream1's read port. From the north, after a 150 um band for the partition's pins, come the SQ
buffer (512x64, R0), a 200 um logic band, the index buffer (512x64, MX), 80 um, the CQ (256x64, R0) and its
own band. The SQ and index buffers face one band and the CQ the next, and both bands lead east to the router.
The kit's macros are strips too long to stand turned in the middle region.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place
   * - north
     - ``clk_core``
     - at the channel between u_stream0 and u_stream1, where the trunk runs south to the root gates
   * - north
     - ``rst_core_n``, ``ahb_*``
     - over the east strip
   * - west
     - ``clk_camN``, ``rst_camN_n``, ``camN_*``
     - middle region, cam0 northmost, in camera order
   * - east
     - ``fetch_*``
     - centred on the middle region
   * - east
     - ``cpl_*``
     - beside the north row
   * - east
     - ``db_*``
     - beside the south row
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - under the east strip

AHB-Lite's address phase is registered in u_ahb's front end with 4.4 ns of the period inside the top, so the
front end is kept near its pins. Every cell from the address-phase inputs (``ahb_haddr``, ``ahb_htrans``,
``ahb_hsel``, ``ahb_hsize``, ``ahb_hwrite``, ``ahb_hready``) to the first registers, and those registers, is
placed in a region of the full width of the east strip and 300 um deep under the north edge. Without it the
placer drew ``read_select`` and half of its decode to the register file at the centre of the die, about 2.5 mm
from the pins. The register file itself is placed freely, since ``read_select`` reaches it with a whole period.

Rows are cut within 40 um of every partition and macro, so the channels between partitions hold wires only.
Signals route on Metal2 to TopMetal1. The grid has Metal1 rails joined to upright TopMetal1 straps and level
TopMetal2 straps (4 um wide, 50.4 um pitch), which are the top's supply pins. Each partition is joined by
vias from the TopMetal2 straps to its TopMetal1 supply pins, and each top macro gets Metal5 straps over its
Metal4 pins as in the partition.

Checks
------

``tests/floorplan_check.tcl`` holds a placed level to these rules: utilization within 1 point below and 4 points
above the target, the aspect ratio within 3%, every macro fixed, legal, R0 or MX and with no row or cell in its
halo, the macro pins facing the core, every pin on its edge and in order, routing layers and pins up to the
level's top layer, the test pin of every clock gate following ``test_mode`` or ``scan_en``, and every flop
replaced by its scan twin, with no more than 512 flops of one clock domain to a chain. A floorplan that breaks
these rules is kept in ``tests/cases/swa_stream_bad_floorplan.def``, and ``make floorplan-check-fails`` shows the
check failing on it.
