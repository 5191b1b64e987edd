Runs
====

Setup is at the slow corner (slow_1p08V_125C), with 0.3 ns uncertainty and 5% derates, and hold is the worse
of both corners. Up to placement the clocks are ideal and overflow is that of global placement. From the clock
tree on the clocks are propagated, overflow is that of global routing, and the figures of routed runs come
from extracted parasitics (``make final-report``, or the sign-off command where it ran). DRC counts the
detailed router's violations, and the sign-off deck's where it ran. Area is the design area (cells, macros and
partitions).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - swa_stream, reset budget 7.76 ns (:doc:`stream_reset_budget`)
     - placement
     - -0.299
     - -351.98
     - -0.455
     - 0.10
     - not routed
     - 865,481
   * - swa_stream, Metal5 over the core (:doc:`stream_grid_metal5`)
     - grid, failed
     -
     -
     -
     -
     -
     -
   * - swa_stream, platform SRAM Liberty (:doc:`macro_load_limit`)
     - placement, failed
     -
     -
     -
     -
     -
     -
   * - swa_stream, reset budget 4.85 ns
     - placement
     - 0.000 (worst +0.324)
     - 0.000
     - -0.372
     - 0.0995
     - not routed
     - 862,999
   * - swa_stream, CI through global placement
     - global placement
     - 0.000
     - 0.000
     - -0.370
     - 0.0995
     - not routed
     -
   * - swa_top, index buffer only (:doc:`top_place`)
     - placement
     - -0.899
     - -48.75
     - -0.034
     -
     - not routed
     -
   * - swa_top, fences (:doc:`top_fences`)
     - placement
     - -3.378
     - -173.96
     - 0.000
     -
     - not routed
     -
   * - swa_top, complete RTL (:doc:`top_place`)
     - placement
     - -0.156
     - -1.88
     - -0.401
     - 0.0987
     - not routed
     - 7,407,925
   * - swa_stream, routed, hold margin 0.05 ns (:doc:`stream_route`)
     - GDS
     - +0.030
     - 0.000
     - -0.032
     - 0
     - 0
     - 933,737
   * - swa_stream, hold margin 0.1 ns (:doc:`stream_route`)
     - sign-off, failed
     - +0.029
     - 0.000
     - +0.043
     - 0
     - 0, deck clean
     -
   * - swa_stream, chains end clear of crossings (:doc:`stream_route`)
     - sign-off, failed (mutants, gatesim)
     - +0.096
     - 0.000
     - +0.042
     - 0
     - 0, deck clean
     - 938,850
   * - swa_top, root gates at the centre (:doc:`top_clock_tree`)
     - global route, failed (GRT-0228)
     - -1.479
     - -37.85
     - +0.048
     - 0
     - not routed
     -
   * - swa_top, root gates at the partition pins (:doc:`top_clock_tree`)
     - detailed route, stopped
     - -0.517
     - -11.87
     - -0.238
     - 0
     - 2,123 after 6 passes
     -
   * - swa_top, router held to 8 passes (:doc:`top_route`)
     - sign-off, failed
     - -0.322
     - -0.409
     - -0.483
     - 0
     - 2,976
     - 7,619,330
   * - swa_stream, rebuilt from the flow of commit 50eb35e
     - sign-off, failed (mutants, gatesim)
     - +0.069
     - 0.000
     - +0.053
     - 0
     - 0, deck clean
     - 941,800
   * - swa_top, read data registered (:doc:`top_macro_obstructions`)
     - placement
     - 0.000
     - 0.000
     - -0.450
     - 0.0987
     - not routed
     -
   * - swa_top, Metal2 to Metal4 obstructed over the macros (:doc:`top_macro_obstructions`)
     - detailed route, stopped
     - -0.179 (tree)
     - -0.621 (tree)
     - +0.100 (tree)
     - 0
     - 390 after 14 passes
     -
   * - swa_top, TopMetal1 obstructed too (:doc:`top_macro_obstructions`)
     - detailed route
     - -0.377
     - -1.044
     - +0.009
     - 0
     - 2
     -
   * - swa_top, ECO with margins 0.1 and 0.05 ns (:doc:`top_macro_obstructions`)
     - sign-off, failed
     - -0.281
     - -0.993
     - passes
     - 0
     - 1 short
     - 7,638,697
   * - swa_top, ECO with repair_design (:doc:`top_macro_obstructions`)
     - sign-off, failed
     - -1.553
     - -5.381
     - passes
     - 0
     - 1 short
     -
   * - swa_top, own upper clock tree, trial outside the flow (:doc:`top_macro_obstructions`)
     - sign-off, failed
     - -0.511
     - -1.053
     - -0.089
     - 0
     - 0
     -
   * - swa_stream, capture frame rules and ``opt -keepdc``, routed (:doc:`stream_macro_slew`)
     - sign-off, failed (1 slew pin)
     - +0.072
     - 0.000
     - +0.034
     - 0
     - 0; deck clean
     - 943,883
   * - swa_stream, the same with the ECO on the macro inputs (:doc:`stream_macro_slew`)
     - sign-off, open (mutants only)
     - +0.072
     - 0.000
     - +0.034
     - 0
     - 0; deck clean
     - 943,892
   * - swa_top, script balance at the tree stage, routed (:doc:`top_clock_balance`)
     - detailed route
     - -0.189
     - -0.189
     - -0.232
     - 0
     - 0
     - 7,659,970
   * - swa_top, ECO with slew repair and clock balance on the extracted wires (:doc:`top_eco_repair`, :doc:`top_clock_balance`)
     - sign-off, failed
     - -0.117
     - -0.170
     - +0.083
     - 0
     - 0
     - 7,659,970
   * - swa_top, ECO trial 1: clock-balance nets routed before repair, wires to 1,500 um (:doc:`top_eco_rounds`)
     - sign-off ``--only``, failed (antenna)
     - -0.052
     - -0.052
     - -0.023
     - 0
     - 0
     -
   * - swa_top, ECO trial 3: drivers sized for load, scan hops delayed (:doc:`top_eco_rounds`)
     - sign-off ``--only``, open
     - -0.044
     - -0.044
     - -0.017
     - 0
     - 0
     -
   * - swa_top, ECO trial 4: buf_4 behind slow gates (:doc:`top_eco_rounds`)
     - sign-off ``--only``, open
     - +0.049
     - 0.000
     - -0.023
     - 0
     - 0
     -
   * - swa_top, ECO trial 5: routed parasitics on unchanged nets only (:doc:`top_eco_rounds`)
     - sign-off ``--only``, open
     - -0.088
     - -0.121
     - +0.006
     - 0
     - 0
     -
   * - swa_top, ECO with sign-off's scale and a second round, commit 6758210 (:doc:`top_eco_rounds`)
     - sign-off, open (setup, hold, one slew pin); DRC deck clean
     - -0.075
     - -0.075
     - -0.039
     - 0
     - 2 router markers on Metal5; sign-off routing and LVS clean
     - 7,686,007
   * - swa_stream, ECO of commit 6758210 with the new partition bench checks
     - sign-off, SIGNOFF PASS
     - +0.072
     - 0.000
     - +0.034
     - 0
     - 0; deck clean
     - 943,892
   * - swa_top, ECO trial: late clock branches sped up, third round, old SPEF filter (:doc:`top_eco_rounds`)
     - sign-off ``--only``, open (setup)
     - -0.038
     - -0.038
     - +0.003
     - 0
     - 2 router markers
     -
   * - swa_top, ECO with escaped names kept, commit 5e2f259 (:doc:`top_eco_rounds`)
     - sign-off, DRC deck not finished at landing; LVS passes run alone
     - +0.219
     - 0.000
     - +0.114
     - 0
     - 0 router violations; finished deck parts clean
     - 7,680,121
   * - swa_stream, ECO of commit 5e2f259 (same database as before)
     - sign-off, SIGNOFF PASS
     - +0.072
     - 0.000
     - +0.034
     - 0
     - 0; deck clean
     - 943,892

   * - swa_stream, rebuilt from an empty build folder at commit f2493c1 (:doc:`top_rebuild`)
     - sign-off, SIGNOFF PASS (repeated at commit ce7ed35 with the bench run ``pause``, same figures)
     - +0.072
     - 0.000
     - +0.034
     - 0
     - 0; deck clean
     - 943,892
   * - swa_top, rebuilt from an empty build folder, ECO with inputs against both levels' mean, commit 303402f (:doc:`top_rebuild`)
     - sign-off, SIGNOFF PASS (run at commit b6605e5; the run before it failed only on a pending row left empty)
     - +0.390
     - 0.000
     - +0.114
     - 0
     - 0 router violations; deck with the extra rules clean (one M3.d marker lies inside u_stream0, which passed its own run, and is not counted)
     - 7,680,306
   * - swa_top, trial: free-branch clock buffers sized down (:doc:`top_rebuild`)
     - ECO, stopped in its second round
     - -0.453 (route stage's own report, before the ECO)
     - -5.016
     - -0.058
     - not read
     - 1 to 6 shorts to VSS on Metal5 at the index macro
     -
   * - swa_top, commit fe16c0b with the partition pin limit at 2.55 ns, from the stitched database of 303402f (:doc:`top_free_branches`)
     - ECO; not signed off
     - 0.000 (ECO's own report)
     - 0.000
     - +0.077
     - not read
     - 8 shorts to VSS on Metal5 at the index macro; 0 after a trial reroute with the channel closed
     -
   * - swa_top, commit fe16c0b (:doc:`top_free_branches`)
     - ECO; not signed off
     - 0.000 (ECO's own report)
     - 0.000
     - +0.085
     - not read
     - 12 shorts to VSS on Metal5 at the index macro
     -
   * - swa_top, build A of commit 7eb71a0: gating paths sized to 0.45 ns (:doc:`rebuild_7eb71a0`)
     - sign-off, stopped in DRC; flat timing -0.168 ns, skew 0.797 ns
     - ECO report 0.000
     - 0.000
     - ECO report +0.055
     - not read
     - 0 router violations; electrical failed on one slew
     -
   * - swa_top, build B of commit 305830a: only the data part of gating paths sized (:doc:`rebuild_7eb71a0`)
     - ECO; flat timing -0.030 ns
     - ECO report 0.000
     - 0.000
     - ECO report +0.062
     - not read
     - 0 router violations
     -
   * - swa_top, build C of commit a1ef268: slow gating cells buffered, slow drivers sized (:doc:`rebuild_a1ef268`)
     - sign-off at commit 475d4eb, every check but DRC passed (latch-up deck over 180 min); flat timing -0.030 ns
     - +0.087 (sign-off)
     - 0.000
     - +0.081
     - not read
     - 0 router violations; DRC not decided
     -
   * - swa_top, build D of commit 53c0bd4 from an empty build folder, views at sign-off's RC (:doc:`rebuild_53c0bd4`)
     - ECO, three rounds; flat timing -0.180 ns
     - -0.180 (ECO report)
     - -0.253
     - +0.054
     - not read
     - 0 router violations
     -
   * - swa_top, build E of commit 7992f15: up to five ECO rounds (:doc:`rebuild_53c0bd4`)
     - ECO, five rounds; stopped before the views
     - -0.184 (ECO's own extraction)
     - not read
     - not read
     - not read
     - 0 router violations
     -
   * - swa_top, build F of commit acba4f2: no pin swaps in the later ECO rounds (:doc:`rebuild_acba4f2`)
     - sign-off at commit acba4f2: every check passed but LVS (partition run missing, passed after it) and DRC (latch-up decks unfinished after 4 hours 39 minutes); at commit 9434cf2, without the kit's extra rules, SIGNOFF PASS
     - +0.138 (sign-off); flat timing +0.026
     - 0.000
     - +0.084
     - not read
     - 0 router violations; sign-off DRC clean on the main rules (commit 9434cf2)
     -
   * - both levels, build G: ``make signoff`` from a clean checkout of commit 121fd75 (:doc:`rebuild_121fd75`)
     - sign-off: partition SIGNOFF PASS; top every check but ``rebuilt`` (Liberty arc order); release runs at commit 1cc7fb3
     - +0.138 (top sign-off), +0.182 (partition); flat timing +0.026
     - 0.000
     - +0.084 (top), +0.035 (partition)
     - not read
     - 0 router violations; sign-off DRC clean at both levels
     -

   * - both levels, build H: ``make signoff`` with ``--release`` from a clean checkout of commit 42de674 (:doc:`release_1_0_1`)
     - sign-off with ``--release``: SIGNOFF PASS at both levels; layouts of build G
     - +0.138 (top sign-off), +0.182 (partition); flat timing +0.026
     - 0.000
     - +0.084 (top), +0.035 (partition)
     - not read
     - 0 router violations; sign-off DRC clean at both levels; stricter antenna deck: no gate above 220
     -

   * - swa_stream, layout trial of the design-fault fixes, commit e81326f (:doc:`design_faults`)
     - sign-off without ``--release``: 28 checks pass; crossings (entry fixed after), slack, rebuilt, record fail
     - -0.007 (sign-off), -0.049 (flow report)
     - -0.007
     - +0.010 (fast)
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 934,116
   * - swa_top on those views, commit e81326f, routed before its ECO stage (:doc:`design_faults`)
     - routing and final report
     - -0.475
     - -10.892
     - -0.174 (slow), -0.082 (fast)
     - not read
     - not read
     - not read
   * - swa_top trial after its ECO stage, commit e81326f (:doc:`design_faults`)
     - ECO stage and its report
     - -0.438
     - -1.193
     - -0.072 (fast)
     - not read
     - not read
     - not read
   * - both levels, build I: ``make signoff`` from a clean checkout of commit d066437, stages redone at commits 96352ec and 9770a43 (:doc:`build_i`)
     - sign-off with ``--record`` at commit ef6fca6: SIGNOFF PASS at both levels; not a release run
     - +0.142 (top sign-off), +0.118 (partition); flat timing +0.241
     - 0.000
     - +0.070 (top), +0.041 (partition); flat timing +0.016
     - not read
     - 0 router violations; sign-off DRC clean on the main rules at both levels
     -
   * - both levels, build J: ``make signoff`` with ``--release`` from a clean checkout of commit 0619578, release 1.1 (:doc:`build_j`)
     - sign-off with ``--release``: SIGNOFF PASS at both levels; every own script passes; build I's checksums
     - +0.142 (top sign-off), +0.118 (partition); flat timing +0.241
     - 0.000
     - +0.070 (top), +0.041 (partition); flat timing +0.016
     - not read
     - 0 router violations; sign-off DRC clean on the main rules at both levels; stricter antenna deck: no gate above 220
     -
   * - swa_stream, build K at commit 01ab1d9, the held capture reset (:doc:`build_k`)
     - sign-off: slack, rebuilt and record failed
     - -0.669 (shift recovery through the test-mode reset)
     - -8.98 (23 endpoints)
     - +0.042
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 932,429
   * - swa_stream, build K at commit 96b3fe4, reset tree sized in the ECO (:doc:`build_k`)
     - sign-off: every check but rebuilt passes
     - +0.081
     - 0.000
     - +0.042
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 933,948
   * - swa_top, build K on the partition views of commit 01ab1d9 (:doc:`build_k`)
     - ECO
     - -0.425 (flow's report at sign-off RC)
     - -11.53
     - +0.146
     - not read
     - 0 router violations
     - 503,624 cells, 50.9% utilization
   * - swa_top, build K at commit 7faadf3, AHB-Lite front end in a region (:doc:`build_k`)
     - sign-off: slack, rebuilt, levels and record failed; flat timing -0.328
     - -0.163 (top sign-off); -0.270 (flow's ECO report at sign-off RC)
     - -0.42 (sign-off, 5 endpoints)
     - +0.087 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,634 cells, 50.9% utilization
   * - swa_top, build L: build K's routed top, useful skew in one pass (:doc:`useful_skew`)
     - sign-off ``--only timing``: clocks failed (port skew 0.521 ns); own skew 0.748 ns failed
     - +0.137 (top sign-off); flat timing +0.201
     - 0.000
     - +0.077 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations
     - 503,626 cells, 50.9% utilization
   * - swa_top, build M: two passes on routed estimates, port window (:doc:`useful_skew`)
     - sign-off ``--only timing``: clocks failed (port skew 0.510 ns); own skew 0.736 ns failed
     - +0.186 (top sign-off); flat timing +0.226
     - 0.000
     - +0.077 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations
     - 503,620 cells, 50.9% utilization
   * - swa_top, build N: chain allowance of 0.15 ns (:doc:`useful_skew`)
     - sign-off passes (without ``--release``); flat timing and skew pass
     - +0.066 (top sign-off); -0.039 (flow's ECO report); flat timing +0.132
     - 0.000 (sign-off)
     - +0.077 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,589 cells, 50.9% utilization
   * - swa_top, build O: ``make signoff`` from a clean checkout of aeea32e (:doc:`build_o`)
     - sign-off: rebuilt failed (the ECO did not repeat build N's); own skew 0.701 ns failed
     - +0.017 (top sign-off); flat timing +0.065
     - 0.000 (sign-off)
     - +0.088 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,592 cells, 50.9% utilization
   * - swa_top, build P: build O's routed top, balance window 0.55 ns (:doc:`build_o`)
     - sign-off passes (without ``--release``); own skew 0.677 ns passes; flat timing -0.061 failed
     - +0.086 (top sign-off); flat timing -0.061
     - 0.000 (sign-off); flat timing -0.086
     - +0.045 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,651 cells, 50.9% utilization
   * - swa_top, builds Q and R: build P with the ECO's detailed routes on one thread, two runs (:doc:`build_o`)
     - ECO stopped in its second round, where the two runs had parted (guides 251,088 and 251,104)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - swa_top, build S: build P with useful-skew chains from 0.06 ns (:doc:`build_o`)
     - sign-off: record failed (cell area 491,550 um2 against 481,500 within 2%); own skew 0.687 ns passes;
       flat timing -0.024 failed
     - +0.127 (top sign-off); flat timing -0.024
     - 0.000 (sign-off); flat timing -0.073
     - +0.048 (top sign-off); flat timing +0.012
     - not read
     - 0 router violations
     - 503,648 cells, 50.9% utilization
   * - swa_stream, build T: diodes at the SRAM inputs, from a clean checkout of c6b3098 (:doc:`build_t`)
     - sign-off: rebuilt failed (new views); stricter antenna deck clean
     - +0.092 (sign-off)
     - 0.000 (sign-off)
     - +0.007 (sign-off)
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 934,779
   * - swa_top, build T: diodes at the SRAM inputs and behind the input ports (:doc:`build_t`)
     - ECO, stopped before sign-off; stricter antenna deck none above 220, highest 200.5
     - -0.426 (ECO's own extraction)
     - -5.384 (ECO's own extraction)
     - +0.052 (ECO's own extraction)
     - not read
     - 0 router violations
     - 503,768 cells, 50.8% utilization
   * - swa_top, build U: diodes at the top only, from a clean checkout of 90fdd92 (:doc:`build_t`)
     - sign-off: rebuilt failed (new views), record failed (excepted_endpoints 204 against 192); own skew
       0.648 ns, flat timing, scan shift and trace pass; stricter antenna deck none above 220, highest 200.7
     - +0.093 (sign-off); -0.020 (ECO's own extraction); flat timing +0.180
     - -0.033 (ECO's own extraction)
     - +0.056 (sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,821 cells, 50.9% utilization
   * - swa_top, builds V and W: the ECO's later rounds in sessions of their own, twice from build U's routed
       top (:doc:`eco_sessions`)
     - ECO, the same database after every round in both runs; sign-off slack and electrical only (pass)
     - +0.091 (sign-off slack); -0.014 (ECO's own extraction)
     - -0.026 (ECO's own extraction)
     - +0.057 (sign-off slack)
     - not read
     - 0 router violations
     - 503,818 cells, 50.9% utilization
   * - swa_stream, build X: release 1.2, from a clean checkout of f919b0e (:doc:`build_x`)
     - sign-off: SIGNOFF PASS under ``--release``; stricter antenna deck none from 200 up
     - +0.081 (sign-off)
     - 0.000 (sign-off)
     - +0.042 (sign-off)
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 933,948
   * - swa_top, build X: release 1.2, from a clean checkout of f919b0e (:doc:`build_x`)
     - sign-off: SIGNOFF PASS under ``--release``, ECO databases equal to builds V and W; own skew 0.656 ns,
       flat timing, scan shift and trace pass; stricter antenna deck none above 220, highest 200.7
     - +0.091 (sign-off); -0.014 (ECO's own extraction); flat timing +0.182
     - -0.026 (ECO's own extraction)
     - +0.057 (sign-off); flat timing +0.012
     - not read
     - 0 router violations; sign-off DRC clean on the main rules
     - 503,818 cells, 50.9% utilization

``signoff.csv`` holds the figures of the sign-off runs of build I with ``--record`` at commit ef6fca6, which
build J's release runs compared and matched, except the top's ``excepted_endpoints`` (204), which a run of
``--only exceptions --record`` on build U renewed. Build X's release runs compared them and matched.
Release 1.0.1's figures (build G, compared by build H) are given in its run record.
