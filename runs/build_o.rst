Builds O to S: make signoff from a clean checkout of main, and the top ECO after it
====================================================================================

Build O is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--release`` from a
clean checkout of commit aeea32e with an empty build folder, started at 16:35:00 UTC on 2026-12-27. It was
meant to release the layouts of build N. The partition and both levels' sign-off ran to the end, and the run
failed on two counts: the top's ECO did not come out as build N's, so ``rebuilt`` failed at the top, and the
own skew script read 0.701 ns against the limit of 0.7.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (2026-12-27)
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports, views and hand-off
     - 16:35:00
     - 13 min
   * - swa_stream sign-off run with ``--release`` (4 cores), beside the top's build
     - 16:47:33
     - 8 min
   * - swa_top, RTL to GDS, reports, reference netlist and hand-off views
     - 16:47:33
     - 68 min
   * - swa_top sign-off run with ``--release`` (8 cores)
     - 17:55:50
     - 32 min
   * - own scripts (``make -k scripts``) beside the top's sign-off
     - 17:55:50
     - 49 min

What repeated and what did not
------------------------------

The partition came out byte for byte as build K's (final GDS SHA-256 ``d9ce623a…``), and its hand-off
manifest, like the reference's, equals the committed one. At the top every stage up to the route (synthesis,
scan, floorplan, grid, placement, stitching, clock tree, route and the final reports) gave build N's
checksums. The ECO stage did not. Its log equals build N's, apart from run times, through the first round and
through every ``eco:`` line of the second round, which sizes and delays the same number of cells and routes
67 nets again in both. The first line that differs is the detailed router's count of global-route guides
after that round::

   build N:  [INFO DRT-0157] Number of guides:     250030
   build O:  [INFO DRT-0157] Number of guides:     250029

From there the routes, the extraction and the later rounds differ (setup after the second round -0.047 ns in
build N, -0.070 ns in build O, on the ECO's own extraction). Build N's ECO had run in build K's folder with
the same inputs by content (the routed database, the final reports, the partition's views and every flow
file but one comment of ``flow/swa_top/eco_clock.tcl``) and the same thread count.

Two more runs of the ECO stage alone were started from build O's routed top, each in a folder of its own at 8
threads, with a copy of the flow that writes the DEF and the global-route guides before and after each round's
routing and keeps each round's extraction (not committed). The first was stopped in its second round, after its
first round had given the same DEF, guides and extraction as the second's. The second ran to the end and
equals build O, log line for line, through the third round, then parts from it in the middle of the fourth
round's first detailed route, whose guide count and pin access are the same in both::

   build O:        Completing 30% with 74 violations.
   repeat:         Completing 30% with 71 violations.

Its final database differs from build O's (WNS on the ECO's own extraction -0.073 ns against -0.104 ns).

Two more runs of the stage, builds Q and R, ran every detailed route and antenna round of the ECO on one
thread, with build P's settings (section Build P), from build O's routed top. They too parted in the second round,
at the same point as builds N and O, after equal logs through the first round and through every ``eco:`` line
of the second::

   build Q:  [INFO DRT-0157] Number of guides:     251088
   build R:  [INFO DRT-0157] Number of guides:     251104

Before that point both had warned, in the round's incremental global route, that the router could not restore
a net's routes from the stored guides (the first round of builds N and O gives one such warning, on another
net)::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net11867. The following pins are
   not covered: hold17147/A .

The runs therefore most likely part in the incremental global route of the second and later rounds, which
starts from the guides that the database holds after the first round's detailed route and antenna diodes,
and the detailed route that differed in the fourth round of the repeat had the same count of guides but not
necessarily the same guides. Builds Q and R were stopped there, and the ECO's routes stay at 8 threads. Builds I and J had
happened to agree. The partition's ECO, a single round that routes a few nets, came out with build K's
checksum in all five runs of it made in this work.

Sign-off runs
-------------

``swa_stream`` gave SIGNOFF PASS with ``--release``, 32 checks (frozen and levels not applicable), lock 2 of 2,
rebuilt 7 of 7, faults 4 of 4, record 15 of 15, with build K's figures::

   setup_slack_ns=0.081393 hold_slack_ns=0.04162 die_area_um2=1.6845e+06 power_mw=17.098 timed_endpoints=22917

``swa_top`` gave SIGNOFF FAIL, 32 checks passed and ``rebuilt`` failed (4 of 8)::

   FAIL  rebuilt      4 of 8 items passed, 0 s
         fail handoff/swa_top/swa_top_slow_1p08V_125C.lib: 83 entries differ from
         build/handoff/swa_top/swa_top_slow_1p08V_125C.lib: swa_top/ahb_hready/timing/rise_constraint/values
         (-0.78854 against -0.73930), ...
         fail handoff/swa_top/manifest.txt: differs from build/handoff/swa_top/manifest.txt

The three Liberty views and the manifest differ, and the LEF and both SDC files are equal. Every other check
passed, lock, slack (42 of 42), faults (1 of 1), levels and record (17 of 17) among them::

   figures: bench_sustained_mbps=1188 bench_fetch_latency_cycles=7 die_area_um2=1.5066e+07 power_mw=86.821
   setup_slack_ns=0.017258 hold_slack_ns=0.087747 timed_endpoints=25092

The worst setup path is ``ahb_hsize[0]`` to ``u_ahb/file_term[0]`` (+0.017 ns), then ``read_select[1]``
(+0.044 ns) and ``read_select[11]`` (+0.074 ns). The worst hold path at fast is
``u_ahb/cfg_lba_base[135]`` to ``u_ahb/file_view[70]`` (+0.088 ns). Port skew read 0.467 ns (limit 0.5) and the
top's own clock skew 0.699 ns.

Own scripts
-----------

Every script but skew passed: cell count (80,219 placed, +4.2%), four-state (1,161 cycles on the RTL and on
the final netlists), flat timing (setup +0.065 ns at slow, hold +0.012 ns at fast), idle power 12.3% (7.730 mW
against 63.061 mW, typical; estimate), scan shift (10 and 48 chains), the trace (15,330 cycles, every port
equal) and the stricter antenna deck (none from 200 up in the partition; at the top 10 markers from 200 to
220, the highest 211.0 on Metal4). The skew script failed::

   skew: slow_1p08V_125C: skew 0.701 ns over all core registers, limit 0.7
   skew FAIL

The latest registers are eight of ``u_cpl`` (``head[1]`` at 4.308 ns, 0.015 ns later than in build N), behind
the gated ``u_cpl`` branch of ``cmd_clk``; the earliest are ``u_ahb/file_view[759]`` and its neighbours at 3.606
ns, the same as in build N. Of 3,824 top registers, 1% arrive before 3.629 ns and 1% after 4.207 ns.

Build P: balance window of 0.55 ns
----------------------------------

The ECO balances the routed tree to ``clock_balance_window`` below the latest register in its own view, which
carries the 5% late derate of the constraints. The delay table rounds each net's delay down to what its cells
give (a ``u_ahb/file_view`` net short of its target by less than 0.24 ns gets one buf_8, 0.12 ns by the table),
so the earliest registers stay about 0.15 ns below the target. With 0.6 ns the skew script read 0.686 ns in
build N and 0.701 ns in build O. Build P redoes build O's ECO stage with a window of 0.55 ns, at 8 threads.
The balance delayed 347 and 87 nets in its two passes (299 and 67 in build O), and the top has 1,376
balance cells (1,198).

.. list-table::
   :header-rows: 1

   * - figure
     - build O (window 0.6 ns)
     - build P (window 0.55 ns)
   * - top sign-off (without ``--release`` in build P)
     - 32 passed, rebuilt failed
     - SIGNOFF PASS, 32 checks, rebuilt 8 of 8 on its own views
   * - setup, hold (top sign-off)
     - +0.017 ns, +0.088 ns
     - +0.086 ns (``ahb_hsize[0]`` to ``u_ahb/read_select[11]``), +0.045 ns (``u_router/req_tag[4]``)
   * - port skew, top's own skew (sign-off)
     - 0.467 ns, 0.699 ns
     - 0.478 ns, 0.673 ns
   * - skew over both levels, slow (skew script)
     - 0.701 ns, failed
     - 0.677 ns (3.660 to 4.337 ns)
   * - flat timing, setup at slow
     - +0.065 ns
     - -0.061 ns, failed (``ahb_hsize[0]`` to ``u_ahb/read_select[11]``)
   * - idle power (typical; estimate)
     - 12.3%
     - 12.5% (7.944 mW against 63.384 mW)
   * - top power, sustained workload (typical; estimate)
     - 86.82 mW
     - 87.11 mW

The narrower window raised the earliest registers by 0.054 ns, but the latest, ``u_cpl/head[1]``, came out
0.029 ns later than in build O, so the skew gained only 0.024 ns. The mean arrival moved later with the
balance, and flat timing, which counts the input budgets from the mean over both levels, read
``read_select[11]`` 0.147 ns worse than the top's sign-off did. The useful-skew step had asked for 0.201 ns on
that register in its first pass and got 0.120 ns by the table (one buf_8), and for 0.077 ns in its second pass,
under its threshold of 0.1 ns, so it got nothing more.

Build S: useful-skew threshold of 0.06 ns
-----------------------------------------

A chain starts with a buf_8, 0.12 ns by the table, so a request under 0.1 ns was dropped although a buf_8 would
have served it. Build S is build P with chains given from 0.06 ns, at 8 threads, on build O's routed top. The
stage's reports, the skew and flat-timing scripts and the top's sign-off run (without ``--release``, 6 cores)
were run on it, and the other own scripts were not. Its
second skew pass put chains on 26 registers (15 in build P), ``read_select[11]`` among them, and the ECO ended
with WNS 0.000 ns on its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - build P
     - build S
   * - skew over both levels, slow (skew script)
     - 0.677 ns
     - 0.687 ns (latest 4.346 ns)
   * - flat timing, setup at slow
     - -0.061 ns
     - -0.024 ns, failed (``ahb_hsize[0]`` to ``read_select[11]``, ``[13]`` and ``[10]``)
   * - flat timing, hold at fast
     - +0.012 ns
     - +0.012 ns
   * - top sign-off, setup and hold
     - +0.086 ns, +0.045 ns
     - +0.127 ns (``read_select[11]``), +0.048 ns (``u_router/req_tag[4]``)
   * - top sign-off, verdict
     - SIGNOFF PASS, 32 checks
     - SIGNOFF FAIL, 31 passed, record failed (cell area)

The record check compares the figures with ``runs/signoff.csv``, written by build I's runs::

   FAIL  record       16 of 17 items passed, 0 s
         fail cell_area_um2: 4.9155e+05, recorded as 4.815e+05 (within 9.63e+03)

The chains and balance cells took the top's cell area about 420 um2 past the 2% that the record allows (build P
was 20 um2 under it). Flat timing still reads the AHB-Lite address-phase paths about 0.12 ns worse than the top's own timing beyond
the shift of the mean that the ECO computes, and the latest ``u_cpl`` registers moved later in each build (4.308,
4.337 and 4.346 ns in builds O, P and S), taking back what the narrower window gave.

What was not run
----------------

No build of this work is signed off with ``--release``. Build P passed the sign-off command without it, and build
S failed its record check; the other own scripts (four-state, idle power, scan shift, trace, stricter antenna
deck) were not run on build S. Neither the cause of the gap between flat timing and the top's timing on the AHB-Lite paths
nor the cause of the later ``u_cpl`` branch was found. Main's flow is build S's, and the views in ``handoff/``
are still build N's.
