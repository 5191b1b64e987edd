Build G: make signoff at commit 121fd75
=======================================

Build G is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--record`` from a
clean checkout of commit 121fd75 with an empty build folder, started at 18:11:21 UTC on 2026-12-25 on a
machine whose build cache was empty. It is the first run of the current flow as one command from RTL to both
sign-off runs and the own scripts. Both levels came out with build F's checksums: the partition's GDS, DEF,
SPEF, netlists, LEF and Liberty, and the top's GDS, DEF, SPEF, netlists and LEF all match the manifests that
build F had committed. Build F's layout pictures, path excerpts and clock tree figures therefore stand for
build G. Only the top's slow Liberty view differed (next section).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (2026-12-25)
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports, views and hand-off
     - 18:11:21
     - 27 min (ECO 6 min)
   * - swa_stream sign-off run (4 cores), beside the top's build
     - 18:38:41
     - 33 min
   * - swa_top, RTL to GDS, reports, reference netlist and hand-off views
     - 18:38:41
     - 124 min: placement 5, clock tree 5, route 41, ECO (two rounds) 60, GDS, reports and views 12
   * - swa_top sign-off run (8 cores)
     - 20:42:33
     - 35 min
   * - own scripts (``make -k scripts``), beside the top's sign-off run
     - 20:42:33
     - 58 min
   * - whole command
     - 18:11:21
     - 210 min (12,574 s), exit status 2 from the top's ``rebuilt`` failure

The top's ECO repeated build F's: its first round changed 986 cells and routed 1,912 nets again, its second 44
cells and 92 nets, with 0 routing violations and no miss left on its own extraction.

Sign-off runs
-------------

``swa_stream`` gave SIGNOFF PASS with 31 checks (frozen, levels and record not applicable; record wrote 13
figures). Its design bench is now the partition's own bench, so its power on that bench's sustained run is
18.10 mW (14.21 mW on the top's bench before). Mutants 28 of 30 and 19 of 20 in control, lines 100% and
branches 98.4%, gate-level runs 18 of 18, DRC 3 of 3 with the kit's extra rules, LVS 10 of 10::

   setup_slack_ns=0.18206 hold_slack_ns=0.035346 die_area_um2=1.6885e+06 power_mw=18.099 timed_endpoints=23721

``swa_top`` passed 30 checks and failed ``rebuilt`` alone, so the command ended with SIGNOFF FAIL::

   fail handoff/swa_top/swa_top_slow_1p08V_125C.lib: 4 entries differ from build/handoff/swa_top/swa_top_slow_1p08V_125C.lib:
   swa_top/rst_cam3_n/timing/related_pin (clk_cam3 against clk_core), swa_top/rst_cam3_n/timing/rise_constraint/values
   (-0.00768 against -2.16228), ...

The two setup arcs of ``rst_cam3_n``, against ``clk_core`` and ``clk_cam3``, had the same values as in build F
in the other order. OpenSTA's ``write_timing_model`` does not keep the order of the arcs of a pin that two
clocks check from run to run. Commit 3909c91 puts the timing groups of every pin of a hand-off Liberty view in
a fixed order (``flow/steps/liberty_order.py``, which fails on a group that does not close). Both orders of
build F and build G give the same ordered file, two runs of ``make handoff`` on build G gave the same manifest,
and ``make handoff-check`` passes on the rewritten views. Commit 1cc7fb3 holds them. The same writer makes the
partition's abstract that the top's stages read; its order did not change here, but a change would start the
top again from its first stage that reads the view.

The top's figures, with the partition counted at 18.10 mW::

   bench_sustained_mbps=1188 bench_fetch_latency_cycles=9 die_area_um2=1.5079e+07 power_mw=89.316
   setup_slack_ns=0.13811 hold_slack_ns=0.084163 timed_endpoints=25068

DRC passed 3 of 3 on the kit's main rules in 35 minutes of the run, with the extra rules and density left out
(the configuration's ``[decks]``), and LVS 12 of 12.

Release runs
------------

At commit 1cc7fb3, in build G's folder, side by side from 21:26 UTC:

- ``signoff run signoff/swa_stream.toml --release -j 3``: SIGNOFF PASS, 32 checks (frozen and levels not
  applicable), 25 min. Faults 4 of 4, record 15 of 15, rebuilt 9 of 9, mutants 28 of 30 and 19 of 20, DRC 3
  of 3 (a release over 10,000 cells leaves out the extra rules).
- ``signoff run signoff/swa_top.toml --release -j 8``: SIGNOFF PASS, 33 checks, 104 min. Rebuilt 11 of 11,
  LVS 12 of 12, DRC 3 of 3 on the main rules, goals 3 of 3, levels 1 of 1, record 17 of 17. Its one
  project fault planted only at a release, the changed sky130 reference, took 63 min of the run, most of it
  in two runs of ``make trace``, and failed the trace as it must.

An earlier partition release at commit f7ca027 (the partition's record only) had passed as well, in 19
minutes at 4 cores beside the top's build.

Own scripts on build G
----------------------

``make -k scripts`` ended with "scripts: every script passed", with build F's figures:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,959 placed (4 x 15,145 + 18,379, +2.5% against 77,000), 99,855 final (4 x 18,247 + 26,867,
       +0.1% against the planned 99,783)
   * - ``make four-state four-state-netlist``
     - passes
   * - ``make skew``
     - passes, 0.672 ns at slow with max RC, 0.300 ns at fast with min RC
   * - ``make flat-timing``
     - passes, setup +0.026 ns (func, slow), hold +0.017 ns (fast); shift +19.091 and +0.017 ns
   * - ``make idle-power``
     - passes, 9.2% (6.030 mW idle against 65.427 mW sustained, standard cells, typical, 98.8% of pins
       annotated; estimate)
   * - ``make scan-shift``
     - passes, 48 chains of 369 to 478 flops at the top (18,948 flops), 10 chains of 369 to 399 in the partition
   * - ``make trace``
     - passes, 15,338 cycles, 0 differing, every port equal to the sky130 reference

CI
--

``.ci/run`` with an empty HOME and ``SIGNOFF_JOBS=6`` passed on a clean clone of commit 121fd75 (17 min 27 s,
beside the top's build) and on one of commit 1cc7fb3 (14 min 51 s, beside the top's release run), each ending
with "ci: every step passed".
