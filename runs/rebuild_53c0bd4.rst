Builds D and E of commits 53c0bd4 and 7992f15
=============================================

Build D is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--record`` from a
clean checkout of commit 53c0bd4 with an empty build folder. Build E redoes only the top's ECO and what follows
it, on a copy of build D's folder, at commit 7992f15. Both ran with ``NUM_THREADS=8``.

Changes
-------

Commit 4c9295e times the partition's views, the final and ECO reports and the hand-off views on the
extraction scaled as sign-off scales it (capacitance times 1.12 at slow and 0.88 at fast). Build C's views were
written from the nominal extraction, so the top read the partition's outputs 0.045 ns early at slow, and its
ECO saw the flat-timing path at +0.015 ns where flat timing read -0.030 ns. The same commit lets the ECO's
later rounds size gating paths before any other step, while every net is still timed on the extraction.

Commit 7992f15 answers build D's ECO (below). Further rounds now run while the last one leaves a miss on its own
extraction, up to five, and the later rounds size gating paths at the final setup margin of 0.05 ns.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (build D, 2026-12-25)
     - start (UTC)
     - wall time
   * - partition from RTL to GDS, reports, views and hand-off views
     - 05:22:43
     - 36 min
   * - partition sign-off run (4 cores), beside the top's build
     - 05:58:19
     - 44 min
   * - top from synthesis to detailed routing
     - 05:58:19
     - 52 min
   * - top ECO (three rounds)
     - 06:54
     - 63 min
   * - top GDS, ECO reports, reference netlist and views
     - 07:57
     - 10 min
   * - own scripts, beside the top's sign-off run
     - 08:07
     - about 60 min

The partition came out equal to build C's (same DEF, GDS and views by checksum, apart from the views' new
capacitance scale), and its sign-off run gave SIGNOFF PASS with 31 checks and build C's figures (setup
+0.182 ns, hold +0.035 ns, 14.213 mW). A second run at commit 7f155a3, which adds the bench run late_word,
also gave SIGNOFF PASS (36 min on 6 cores); the top's bench alone now catches 25 of the partition's 30
mutants.

The top's sign-off run of build D at commit 53c0bd4 failed ``rebuilt`` at once, since the committed top views
were build C's, and was stopped so that the own scripts had the cores.

Build D's top ECO
-----------------

The new views moved the routed top's worst setup slack from -0.498 to -0.282 ns before the ECO. Rounds 1 and
2 did what build C's did (986 and 33 cells new, resized or moved). After round 2 the ECO's extraction read
a setup miss, so a third round ran::

   eco: after round 2, setup -0.137 ns, 1 SRAM input pins over 0.4 ns
   eco: gating path to u_router/_3375_/GATE from u_router/q_grant[0]$_DFF_PN0_/Q, slack 0.199 ns
   eco: 5 cells on gating paths under 0.2 ns sized up
   ...
   9_eco: cells 502869, utilization 50.9%, WNS -0.180 ns, TNS -0.253 ns, worst hold 0.054 ns

Round 3's pin swaps repaired ``u_router/stage_data[75]`` on the global routes' estimate, but the round left
``u_router/credit[3]`` at -0.180 ns on its own routes, and no round followed. That path had met timing after
round 2. It runs from ``u_clkctl/g_branch[2].en_next`` through 20 u_router gates, five of them hold
delay cells (0.62 to 0.79 ns each), to a register on the router's gated fetch branch::

      0.676     5.499 ^ u_router/place11353/X (sg13g2_buf_1)      0.116 pF
      1.032     6.531 v u_router/_1664_/Y (sg13g2_nand3_1)        fanout 5
      0.648     9.015 v u_router/hold15893/X (sg13g2_dlygate4sd3_1)
      ...
      0.719    12.400 ^ hold15897/X (sg13g2_dlygate4sd3_1)
      0.101    12.826 ^ u_router/_3230_/Y (sg13g2_nor2_1)
              12.647   data required time
              -0.180   slack (VIOLATED)

``make flat-timing`` on build D reads the same path at the same -0.180 ns, so the flow's report and flat
timing now agree. Build C's flat-timing path, into u_ahb's register-file gate, is no longer the worst.

.. list-table:: Own scripts on build D
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,959 placed (4 x 15,145 + 18,379), 99,855 final (4 x 18,247 + 26,867)
   * - ``make four-state four-state-netlist``
     - passes
   * - ``make skew``
     - passes, 0.669 ns at slow with max RC, 0.304 ns at fast with min RC; insertion 4.362, 2.358 and 1.817 ns
       at slow
   * - ``make flat-timing``
     - fails, setup -0.180 ns (func, slow); hold +0.017 ns (fast), shift +19.074 and +0.017 ns
   * - ``make idle-power``
     - passes, 9.2% (6.034 mW idle)
   * - ``make scan-shift``
     - passes, 48 chains of 369 to 478 flops at the top, 10 chains in the partition alone

Build E's top ECO
-----------------

Build E ran the ECO of commit 7992f15 on a copy of build D's routed top (08:14 to 09:41, 87 minutes with
five rounds). Rounds 1 and 2 repeated build D's exactly. Round 3 no longer sized the u_router gating path,
which read +0.199 ns, above the new margin of 0.05 ns, and still left ``credit[3]`` missing. So the gating
step was not what broke that path. Each later round's timing repair mended its worst path by pin swaps
alone, with no cell sized or moved, and its own routes then showed the other path missing::

   eco: after round 2, setup -0.137 ns, 1 SRAM input pins over 0.4 ns     (stage_data[75])
   eco: after round 3, setup -0.184 ns                                    (credit[3])
   eco: after round 4, setup -0.118 ns                                    (stage_data[75])
   eco: after the last round, setup -0.184 ns

Commit df0e989 leaves pin swaps out of the later rounds, so that timing repair has to size cells there. A
trial of its ECO (commit 18d7d25, run directly with ``NUM_THREADS=8`` on a copy of build D's routed top,
09:42 to beyond 10:37) repeated round 1, sized 38 cells in round 2's timing repair (-0.470 to -0.024 ns on the
global routes' estimate), routed 92 nets again, and then found no miss on its own extraction::

   eco: 44 cells new, resized or moved, 92 nets routed again
   eco: after round 2, none

Its database, reports, flat timing and sign-off had not been reached at landing. A scratch session that tried sizing alone on build D's extraction, without
the ECO's global routes, stopped with a segmentation fault in ``repair_timing`` and gave no figure. The
ECO's count of changed cells leaves pin swaps out (rounds 4 and 5 report 0 cells and 0 nets), although the
swapped nets were routed again by the incremental router, and no LVS has been run on build E.

Build C's top sign-off
----------------------

The run at commit 475d4eb ended after 3 hours 21 minutes with every check passed but DRC, whose kit latch-up
deck (rules LU.c and LU.c1) was stopped by the command's time-out::

   ERROR drc          2 of 3 items passed, 12044 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL swa_top (not signed off): 30 passed; failed: drc; not applicable: frozen, faults, record

Commit c4a4311 sets ``patience = 3`` in the top's configuration. The deck's own run time on the flat
15.1 mm2 top is not yet known, only that it is over 180 minutes.
