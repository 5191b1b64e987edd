Release build of commit 752aa63
===============================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_JOBS_STREAM=6 SIGNOFF_ARGS=--record`` ran from a clean
checkout of commit 752aa63 with an empty build folder, started at 13:04:48 UTC on 2026-12-24.

An earlier start at commit ed1bc20 stopped in the top's route stage after 34 minutes::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cpl/_2473_/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net8410

The route stage had set dont_touch on every clock gate around design and timing repair, to keep setup repair
from cloning the gate of u_ahb. Design repair then could not buffer a net into a gate. Commit d6851cf drops the
dont_touch there and runs setup repair with ``-skip_gate_cloning`` instead.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports and views
     - 13:04:48
     - 22 min
   * - swa_top, RTL to GDS, reports, reference netlist and views, beside the partition's sign-off
     - 13:27:18
     - 144 min
   * - swa_stream sign-off run (6 cores)
     - 13:27:18
     - 31 min
   * - swa_top sign-off run (13 cores) and own scripts
     - 15:51:26
     - not ended when this record was written (16:08)

The top's ECO took 80 minutes (14:20 to 15:40): its first round sized 1,027 cells and routed 1,921 nets again,
its second 19 cells and 41 nets, after which no setup, hold or SRAM-input miss remained and 0 routing
violations were left.

Partition
---------

The partition's sign-off run gave SIGNOFF OPEN, with 30 checks passing and only the faults check open (the
bench of this commit missed the FIFO's Gray-bit fault). Its GDS and hand-off views have the same checksums as
those of the build of commit ed1bc20. Figures::

   setup_slack_ns=0.18206 hold_slack_ns=0.035346 die_area_um2=1.6885e+06 core_area_um2=1.6469e+06
   cell_area_um2=4.0657e+05 wire_length_um=1.1779e+06 power_mw=14.213 timed_endpoints=23721

Clock gate clone
----------------

The gate of u_ahb's register file is still cloned, although no repair step may clone it now. The clone
appears in the tree stage's database (``7_cts.odb``) and not in the stitched one, and the tree builder reports
its net before any repair of that stage runs::

   [WARNING CTS-0041] Net "clonenet_1_u_ahb\/_1415_" has 1 sinks. Skipping...

The ECO's SPEF reading then warns on the clone's net::

   [WARNING STA-1650] build/swa_top/9_eco_fast_1p32V_m40C.spef line 1521366, net clone_1_u_ahb/_2891_ not found.

So that net is timed without its extracted parasitics in the flow's own reports. The step that clones it is
not yet found; the next build must keep the gates from the tree stage's own steps before
``clock_tree_synthesis``, and the ECO should fail on a net that the SPEF leaves out.

Top
---

The top's ECO ended with no setup, hold or SRAM-input miss on its own extraction and 0 routing violations.
Its sign-off run, up to 16:19, passed lock, size, design, structure, crossings, equivalence, placement,
bench, RTL, parasitics, electrical, slack (42 of 42), corners, antenna, coverage, grid, gate simulation,
clocks, constrained, exceptions, SDC, power, macros, mutants, IR drop and, at 16:25, LVS. Two checks failed:

- ``rebuilt``: the committed views of the top were those of the build of commit 766306d. The views of this
  build are committed in f507e6e, and ``make handoff-check`` passes on them (port arcs within 0.043 ns of the
  final database).
- ``routing``: 7,933 Min_Area faults on Metal2, 1,317 on Metal3, 604 on Metal4 and one NS_Metal on Metal2
  (net12907). The command notes that no wire has a patch. The ECO extracts its routes between rounds with
  ``extract_parasitics``, which drops the detailed router's patches from the database, and the rounds after it
  reroute only the nets they change. Commit 6c6cfad extracts from a copy in a session of its own; that ECO has
  not been run yet, and the NS_Metal fault is not yet explained.

Own scripts on this build:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,972 placed (+2.6% against 77,000), 99,783 final (4 x 18,247 + 26,795)
   * - ``make four-state four-state-netlist``
     - passes
   * - ``make skew``
     - passes, 0.621 ns at slow with max RC, 0.304 ns at fast with min RC; insertion 4.314, 2.428 and
       1.817 ns
   * - ``make flat-timing``
     - fails, setup -0.017 ns in func at slow, hold +0.188 ns
   * - ``make idle-power``, ``make scan-shift``, ``make trace``
     - not ended at 16:19

The flat-timing miss::

   Startpoint: u_stream2/u_segment/sts_lines[9]$_DFF_PN0_
   Endpoint: u_ahb/u_file_gate/u_cell
              10.551   data arrival time
     -0.300   10.829   clock uncertainty
      0.102   10.931   clock reconvergence pessimism
     -0.397   10.534   library setup time
              10.534   data required time

The ECO's gating-path sizing found no path under its margin of 0.2 ns, because it times the partition through
its Liberty view, and the top's sign-off passes the path in the same view. Only the flat netlists show it.
