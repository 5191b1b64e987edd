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
   * - swa_top, RTL to GDS and reports, beside the partition's sign-off
     - 13:27:18
     - TOP_BUILD
   * - swa_stream sign-off run (6 cores)
     - 13:27:18
     - 31 min
   * - swa_top sign-off run (13 cores) and own scripts
     - TOP_SIGNOFF_START
     - TOP_SIGNOFF_TIME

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

TOP_RESULTS
