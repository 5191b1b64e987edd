Integration
===========

``swa_top`` is delivered as a hard block of 4482.24 x 3364.20 um that contains the four ``swa_stream``
partitions (u_stream0 to u_stream3) and the three top SRAM macros. It has no parameters. The chip connects it
to the AHB-Lite fabric, four camera receivers, the PCIe controller that serves the SSD, and the chip's test
controller. Unless a run is named, the figures below come from build X, ``make signoff`` with ``--release`` from
a clean checkout of commit f919b0e (run record *Build X: release 1.2*), whose views are those in ``handoff/``.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final (ECO) database, one OpenROAD session for each
corner, so that each Liberty view holds its own corner's delays. The LEF, Liberty views, SDC and a manifest of
each level are committed under ``handoff/swa_top/`` and ``handoff/swa_stream/``, each with a header that names
its generator. The netlists, GDS, DEF and SPEF are built, not committed: ``make signoff`` (or ``make handoff``
on built databases) writes them to ``build/handoff/``, and the committed manifest gives the size and SHA-256 of
every file, so that a rebuilt netlist or layout can be checked against the release. The sign-off command's
``rebuilt`` check proves the committed views and manifests equal to what the flow builds (Liberty within 1%).
The timing groups of each pin of a Liberty view are sorted by related pin and timing type, because OpenSTA's
writer does not keep their order from run to run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - LEF abstract
     - ``swa_top.lef``
     - die outline, signal pins on their layers, ``VDD`` and ``VSS`` pins on TopMetal2, obstructions over
       Metal1 to TopMetal1
   * - Liberty
     - ``swa_top_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - port timing of the routed block with its extracted parasitics, the clock tree built
   * - netlist (built)
     - ``build/handoff/swa_top/swa_top.v`` (logical) and ``swa_top_lvs.v`` (with physical cells, for LVS)
     - ``swa_stream`` as a module, whose own views are in ``handoff/swa_stream/``
   * - SDC
     - ``swa_top_func.sdc``, ``swa_top_shift.sdc``
     - the block's constraints by mode, as signed off
   * - GDS, DEF, SPEF (built)
     - ``build/handoff/swa_top/``, checksums in ``manifest.txt``
     - the partitions' GDS merged in; SPEF of the flow's extraction for each corner

``make handoff-check`` reads the committed views back: pins and directions against the built netlists and the top's
use of the partition, bus order, the SDC against the ports, and each Liberty arc against the port paths of the
final database within a stated tolerance.

Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they read only where the sign-off
command is installed. Each corner's SPEF carries the flow's extraction with the sign-off command's
capacitance scale for that corner (1.12 at slow, 1.0 at typical and 0.88 at fast, resistance unscaled), and
each Liberty view is timed on its corner's SPEF. The partition's views that the top reads are written the same
way.

Instantiation
-------------

.. list-table::
   :header-rows: 1

   * - ports
     - connect to
   * - ``clk_core``, ``rst_core_n``, ``ahb_*``
     - AHB-Lite fabric, as a slave with a 64 KB region (``ahb_haddr[15:0]``)
   * - ``clk_camN``, ``rst_camN_n``, ``camN_*``
     - camera receiver N
   * - ``fetch_*``, ``cpl_*``, ``db_*``
     - PCIe controller, for memory reads, memory writes and doorbell writes toward the SSD
   * - ``scan_en``, ``test_mode``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - test controller

The function of every port is specified in :doc:`interface`. The controller maps the 256 KB fetch window at the
host address that software writes to ``WINDOW``. It must take one response beat and one doorbell in each
cycle, because neither output has a ready. ``db_value[15:7]`` is tied low, because the doorbell values fit in
seven bits.

Pins
----

Every signal pin lies on an edge of the die, on Metal4 at the north and south edges and on Metal5 at the east
and west edges. The table is written by ``scripts/pin_table.py`` from the committed LEF::

   make pin-table PIN_COMMIT=<commit> PIN_SOURCE=handoff/swa_top/swa_top.lef

``PIN_COMMIT`` names the commit whose build wrote the source file. The script fails, and leaves the table as
it was, when a port of ``rtl/swa_top.sv`` has no pin or the wrong direction, when a pin is not a port, when
``VDD`` or ``VSS`` is missing, when a signal pin does not lie on exactly one edge, or when it meets a
statement that it cannot parse. ``make pin-table-fails`` removes ``db_valid`` from the source with
``tests/cases/pin_table_no_db_valid.awk`` and shows the script failing on it.

.. include:: generated/swa_top_pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - the chip provides
   * - ``clk_core``
     - 9.7 ns (103 MHz), the AHB-Lite fabric clock
   * - ``clk_camN``
     - 13.468 ns (74.25 MHz) from camera N, with no phase relation to ``clk_core`` or to the other cameras
   * - ``rst_core_n``
     - the fabric's reset, asserted at any time and released synchronously to ``clk_core`` within the AHB-Lite
       input budget
   * - ``rst_camN_n``
     - asserted and released at any time
   * - ``test_mode``, ``scan_en``
     - held low in functional operation

The port budgets count from the mean clock arrival at the block's registers, so the chip must balance the block's
``clk_core`` pin as a sink that adds the block's own insertion delay. At the top's registers the mean arrival is
3.776 ns at slow, 2.366 ns at typical and 1.579 ns at fast (``make LEVEL=swa_top eco-report`` of build X, on the
extraction scaled as sign-off scales it). The arrivals of both clocks at each level are given in
:doc:`backend`, section Figures.

Both resets are asserted asynchronously and need no clock to take effect. Apart from u_ahb's front end, which uses
``rst_core_n`` directly, each reset is released through a two-stage synchronizer in every domain that it resets, so
the clocks must run for a release to complete. The internal core reset ends two ``clk_core`` cycles after
``rst_core_n`` rises, and ``STATUS.ready`` follows the CQ clear 256 cycles later. A capture side leaves reset only
once its camera clock runs. Either reset can be used alone at any time, and what each does is specified in
:doc:`interface`, sections Core reset and Capture reset. The reset structure is given in :doc:`clocking`, section
Resets and synchronizers.

Port timing
-----------

The block was closed to the specification's port budgets, which are given with their drivers and loads in
:doc:`clocking`, section Port budgets at the top, and stand in the block's sign-off limits. The chip must meet
the same budgets outside the block. Minimum input and output delays are 0 ns, so an input must be held until
the mean clock arrival inside the block. The SDC adds the following.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - constraint
   * - ``scan_in``, ``scan_out``
     - func
     - input and output delay of 2.425 ns, a quarter of the period, because they meet chain flops in every mode
   * - ``rst_camN_n``
     - func, shift
     - assertion bounded at 9.7 ns (40 ns in shift) from the port, clock latency ignored, no hold check
   * - ``test_mode``, ``scan_en``
     - func, shift
     - held by case analysis, so their transitions are not timed
   * - every other port
     - shift
     - input and output delay of 10 ns at 40 ns

.. list-table:: Timing at sign-off
   :header-rows: 1

   * - check
     - result
     - run
   * - setup, both modes
     - +0.091 ns at slow (``ahb_hsize[0]`` to u_ahb's ``read_select[11]``)
     - sign-off run of ``swa_top`` in build X, whose views ``handoff/`` holds
   * - hold, both modes
     - +0.057 ns at fast (u_router's ``fetch_rsp_data[46]`` to the scan input of u_cpl's ``read_q[57]``)
     - same
   * - slew, capacitance, clock-pin slew
     - passes (19 of 19 items)
     - same
   * - setup and hold across both levels
     - setup +0.182 ns at slow, hold +0.012 ns at fast
     - ``make flat-timing`` on build X, sign-off's RC

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V (1.08 V at slow and 1.32 V at fast), and ground, ``VSS``. The SRAM
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to them inside the block. The supply pins are
level TopMetal2 straps across the core, 4 um wide at a pitch of 50.4 um for each net, with each ``VSS`` strap
25.2 um below a ``VDD`` strap (table Supply pins above). The grid under them is described in
:doc:`floorplan`, sections Partition and Top.

The sign-off command computed the static IR drop with each net fed over its block pins on their highest layer,
which holds every TopMetal2 strap at the supply along its whole length. The chip must therefore feed every
``VDD`` and ``VSS`` strap from a grid whose own drop stays outside the block's share. No layer lies above
TopMetal2, so the straps can be joined only at their ends, and a strap fed at its ends alone adds the drop
along its 4.47 mm, which no run has computed. The specification's 3% per rail is split into 2.0% for the
partition and 1.0% for the top (:doc:`clocking`, section IR drop).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, top
     - 0.119% (VDD), 0.090% (VSS)
     - sign-off run of ``swa_top`` in build X (``make signoff --release`` at commit f919b0e)
   * - static IR drop, partition
     - 0.042% (VDD), 0.036% (VSS)
     - sign-off run of ``swa_stream`` in build X, on its own bench's sustained run
   * - power of the sustained workload, whole block
     - 86.7 mW, about 72 mA at 1.2 V
     - sign-off run of ``swa_top`` in build X, each partition at its own bench's 17.1 mW

All three are estimates, because they are computed at the typical corner only with the kit's SRAM Liberty, and
the drops with every strap fed along its length.

Test
----

Both levels use full scan, with 48 chains at the top's ports. Each chain stays within one clock domain, so no
lockup latch is needed. Bits 10n to 10n+9 of ``scan_in`` and ``scan_out`` carry the chains of u_stream n in the
order of its own ``scan_in[9:0]``, and bits 40 to 47 those of the top outside the partitions.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - shift clock
     - flops per chain
   * - 10n to 10n+2
     - u_stream n, capture domain
     - ``clk_camN``
     - 399, 399, 400
   * - 10n+3 to 10n+9
     - u_stream n, core domain
     - ``clk_core``
     - 352
   * - 40 to 47
     - top, core domain
     - ``clk_core``
     - 478

The lengths are those of the stitch stage (``6_stitch.log`` and ``scan_chains.tsv`` of each level) in build X,
18,472 flops in all. ``make scan-shift`` shifts a pattern through every chain of both ECO netlists and passes. A full
load takes 478 shift cycles, 19.12 us at 40 ns.

#. Hold ``rst_core_n`` and every ``rst_camN_n`` high. With ``test_mode`` high the reset synchronizers are
   bypassed, so a reset port acts on its registers directly.
#. Set ``test_mode`` high, which also makes every clock gate transparent, and ``scan_en`` high.
#. Shift with every clock port at 40 ns. The five clock ports can share one test clock, as in the scan shift
   simulation.
#. For the capture cycle, take ``scan_en`` low with ``test_mode`` still high. Its paths are the functional
   paths and it runs at the shift period (:doc:`clocking`, section Modes).

Because no mode times ``test_mode`` or ``scan_en``, the test controller must change them at least one shift
period before the next clock edge.

Memories
--------

The block contains eleven macros: two RM_IHPSG13_1P_1024x64_c2_bm_bist in each partition, and one
RM_IHPSG13_1P_512x64_c2_bm_bist for the SQ, one for the index buffer and one RM_IHPSG13_1P_256x64_c2_bm_bist
for the CQ at the top. Every wrapper reads with a latency of one cycle and holds the word until the next read,
as the sky130 wrappers do. Each macro output goes into a register at the macro pins, because the clock to
output leaves too little of the period for logic. The BIST inputs of every macro are tied off inside its
wrapper, so the chip has no access to a memory test. Sizes, contents and clock to output are given in
:doc:`architecture`, sections Kit wrappers and Memories.

sky130 reference netlist
------------------------

``make ref`` synthesizes the same RTL with the sky130 wrappers (``rtl/sky130/``) into
``build/ref/swa_top_sky130.v``, which ``make handoff`` copies to ``build/handoff/ref/`` with a generator line.
Only its manifest is committed, beside the kit, library and wrappers it was built with
(``handoff/ref/README.md``). It serves the trace comparison only,
which runs the sustained workload on it and on the IHP ECO netlists and compares every output port in every
cycle (:doc:`trace`).

.. list-table::
   :header-rows: 1

   * - item
     - IHP SG13G2 block
     - sky130 reference
   * - views
     - placed and routed, two levels
     - synthesized only, flattened
   * - cells
     - sg13g2_stdcell
     - sky130_fd_sc_hd at tt_025C_1v80, without the probe and lpflow cells
   * - memories
     - eleven macros
     - 38 macros: 36 sky130_sram_2kbyte_1rw1r_32x512_8 and 2 sky130_sram_1kbyte_1rw1r_32x256_8, the 1024x64
       wrapper built from four
   * - scan
     - 48 stitched chains
     - none, ``scan_out`` tied low
   * - timing
     - signed off at both corners
     - not timed

Software start sequence
-----------------------

The registers and queue formats are specified in :doc:`interface`.

#. Release ``rst_core_n`` and the four ``rst_camN_n``.
#. Read ``STATUS`` until ``ready`` is set. Transfers to other registers are held until the internal core
   reset ends.
#. On the SSD, delete any I/O queues left from before the reset. Then create one I/O completion queue of 128
   entries at host address ``WINDOW`` + 0x12000 and one I/O submission queue of 64 entries at ``WINDOW`` +
   0x10000. u_cpl polls the CQ, so it needs no interrupt.
#. Write ``WINDOW``, ``NSID``, ``IDX_BASE`` and ``IDX_BLOCKS``, and ``LBA_BASE`` and ``LBA_BLOCKS`` for each
   stream.
#. Set ``CTRL.run``, then the ``CTRL.enable`` bit of each stream. A stream starts with the first frame that
   begins after an end of frame.

To stop, clear the enable bits (a frame in progress is dropped and counted as lost) and wait until ``STATUS.busy``
reads 0. Every closed block has then been written and has retired, and its record is in the current index half.
Write ``CTRL.flush`` to send that half, wait until ``STATUS.busy`` reads 0 again and clear ``CTRL.run``. A camera
held in capture reset, also one held since before its stream was enabled, does not keep ``STATUS.busy`` set, so
the sequence does not wait for the reset to end (:doc:`interface`, section Capture reset).

Open items
----------

Release 1.2 is commit f919b0e: ``make signoff`` with ``--release`` from a clean checkout of it (build X, run
record *Build X: release 1.2*) gives SIGNOFF PASS at both levels, and its views are those in ``handoff/`` at
that commit. The items below remain open; each is also listed in the README, section Open.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 18 30

   * - item
     - limit
     - figure
     - run
     - cause
   * - DRC of the top with the kit's extra rules and density
     - clean
     - not run
     - sign-off runs of ``swa_top`` from commit 9434cf2
     - The extra rules' latch-up decks run flat on one thread and had not reported after 4 hours 39 minutes on
       build F. A release over 10,000 cells leaves them out, and the top's configuration does the same in every
       run. There is no metal fill, so density is not judged. The partition's runs without ``--release`` include the extra rules.
   * - stricter antenna deck
     - ratio 200, up to 220 allowed
     - two markers at 200.7 on Metal4, at one u_index gate of the top (``u_index/_3153_``); none above 220,
       none from 200 up in the partition
     - ``make antenna-strict``, build X
     - OpenROAD's abstract of the partition has no antenna values and the kit's deck counts a diode that only a
       higher metal joins, so the sign-off antenna check does not see such nets.
   * - uncontended fetch latency after a slot release
     - 10 cycles
     - up to 16 cycles
     - directed sweep at both levels, outside the benches
     - The release of a held slot restarts a write path whose FIFO has filled, and capture writes go first
       while it holds 12 words or more (:doc:`interface`, section Latency).
   * - frame dropped with a slot free
     - no overflow while a slot is free
     - frames dropped
     - the same sweep
     - A burst that starts as such a release restarts the write path leaves capture about 3 of its macro
       cycles (:doc:`interface`, section Contention).
   * - scan exception in CI's early run of ``swa_stream``
     - matches a path
     - matches none
     - CI
     - CI's database stops before scan stitching. The full run passes.

Known limitations
-----------------

* A frame that ends mid-block must be followed by at least one block time with ``camN_valid`` low
  (:doc:`interface`, section Capture port).
* The SSD namespace must use 512-byte LBAs, and a fetch request must stay within one 4 KB page.
* The sustained rate leaves the SSD about 4.6 us of each block period for its latency (:doc:`architecture`,
  section Sustained rate).
* The ring and window registers are refused while streams or commands are running, and the static
  configuration of a stream changes only while it is disabled and empty.
* The capture cycle of a scan test is not a separate timing mode and is meant to run at the shift period.
* The macros cannot be tested from the chip, because their BIST inputs are tied off.
* SRAM timing is the kit's Liberty, and the kit's fast view is at -55 C, which is used at the fast corner.
