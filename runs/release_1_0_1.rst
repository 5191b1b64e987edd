Build H: release 1.0.1
======================

Build H is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--release`` from a
clean checkout of commit 42de674 with an empty build folder, started at 02:32:59 UTC on 2026-12-26. It
ended with status 0 at 06:57:46 UTC after 265 minutes: both levels gave SIGNOFF PASS under ``--release``,
each compared with ``runs/signoff.csv`` in the same run, and every own script passed.

Both levels came out with build G's checksums. The partition's ordered abstract views equal build G's views
put through the same ordering, and the top's placed, clock-tree and routed databases are byte for byte those
of build G, so the ordering changed nothing downstream. Every hand-off manifest of build H (``swa_stream``,
``swa_top`` and the sky130 reference) equals the committed one, so the release's GDS, DEF, SPEF and netlists,
none of them committed, have the checksums that ``handoff/*/manifest.txt`` gives.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (2026-12-26)
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports, views and hand-off
     - 02:32:59
     - 29 min (route 15, ECO 4)
   * - swa_stream sign-off run with ``--release`` (4 cores), beside the top's build
     - 03:02:01
     - 20 min
   * - swa_top, RTL to GDS, reports, reference netlist and hand-off views
     - 03:02:01
     - 134 min: placement 8, clock tree 5, route 43, final reports 4, ECO (two rounds) 62, GDS, ECO reports,
       reference and views 12
   * - swa_top sign-off run with ``--release`` (8 cores)
     - 05:15:56
     - 98 min
   * - own scripts (``make -k scripts``) with the stricter antenna deck, beside the top's sign-off
     - 05:15:56
     - 102 min (stricter antenna deck 6 min on the partition and 29 on the top)
   * - whole command
     - 02:32:59
     - 265 min (15,887 s), exit status 0

Sign-off runs
-------------

``swa_stream`` gave SIGNOFF PASS with ``--release``, 32 checks (frozen and levels not applicable), in 20
minutes at 4 cores beside the top's build. Rebuilt 7 of 7 (the LEF, three Liberty views, two SDC files and the
manifest), faults 4 of 4, record 15 of 15, mutants 28 of 30 and 19 of 20 in control, lines 100% and branches
98.4%, gate-level runs 18 of 18, DRC 3 of 3 on the main rules (a release over 10,000 cells leaves out the extra
rules), LVS, IR 0.042% (estimate). Its figures equal build G's::

   setup_slack_ns=0.18206 hold_slack_ns=0.035346 die_area_um2=1.6885e+06 power_mw=18.099 timed_endpoints=23721

``swa_top`` gave SIGNOFF PASS with ``--release``, 33 checks (frozen not applicable), in 98 minutes at 8 cores.
Rebuilt 8 of 8, LVS 12 of 12, DRC 3 of 3 on the kit's main rules (the configuration leaves out the extra rules
and density), mutants 30 of 30 and 20 of 20, lines 99.8% and branches 99.0%, gate-level runs 24 of 24, goals
3 of 3, levels 1 of 1 (the partition's run of the same build) and record 17 of 17. Its one release fault, the
changed sky130 reference, failed the trace as it must and took 54 minutes of the run. Its figures equal
build G's::

   bench_sustained_mbps=1188 bench_fetch_latency_cycles=9 die_area_um2=1.5079e+07 power_mw=89.316
   setup_slack_ns=0.13811 hold_slack_ns=0.084163 timed_endpoints=25068

Own scripts
-----------

``make -k scripts`` ran beside the top's sign-off and every script passed, with build G's figures:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,959 placed (4 x 15,145 + 18,379, +2.5% against 77,000), 99,855 final (4 x 18,247 + 26,867)
   * - ``make four-state four-state-netlist``
     - passes, 1,162 cycles with no control output unknown, on the RTL and on the final netlists
   * - ``make skew``
     - passes, 0.672 ns at slow with max RC, 0.300 ns at fast with min RC
   * - ``make flat-timing``
     - passes, setup +0.026 ns (func, slow), hold +0.017 ns (fast); shift +19.091 and +0.017 ns
   * - ``make idle-power``
     - passes, 9.2% (6.030 mW idle, standard cells, typical, 98.8% of pins annotated; estimate)
   * - ``make scan-shift``
     - passes, 48 chains of 369 to 478 flops at the top (18,948 flops), 10 chains of 369 to 399 in the partition
   * - ``make trace``
     - passes, 15,338 cycles, 0 differing, every port equal to the sky130 reference
   * - ``make antenna-strict``
     - passes at both levels (next section)

Stricter antenna deck
---------------------

``make antenna-strict`` ran the stricter copy of the kit's deck, made at run time from the kit's
``antenna.drc``, on each level's final GDS. The partition has no marker. The top has no gate above 220 and two
gates at 202.9, which are listed::

   within Ant.b_Metal3 202.9 in swa_top: u_cmd/u_mem/u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist)
     A_CLK=clknet_leaf_4_cmd_clk, nearest input pin, 26.6 um away
   within Ant.b_Metal3 202.9 in swa_top: u_cmd/u_mem/u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist)
     A_CLK=clknet_leaf_4_cmd_clk, nearest input pin, 28.4 um away

Both gates lie inside the SQ's SRAM macro, which has dozens of inputs, so the net is named by the macro's
nearest input pin, its clock pin on the leaf net of the command unit's clock. A ratio from 200 to 220 may
stand, so no route change was made. On build G's GDS, which has the same checksum, the run took 34 minutes and
gave the same two markers. ``make antenna-strict-fails`` writes a GDS with three gates joined only by Metal1
(``tests/cases/antenna_strict_long_wire.py``) and fails on the gate at ratio 300 while listing the one at 210,
as it must.

CI
--

CI (``.ci/run`` with an empty HOME, ``SIGNOFF_JOBS=6``) passed on clean clones of commit af01d94 in 15.5
minutes, commit 1a8c227 in 29.7 minutes and commit cbba0ff in 24.4 minutes, the last two with the function
checks of the capture-reset ECO's configurations.
