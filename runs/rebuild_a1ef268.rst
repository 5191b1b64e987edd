Build C of commit a1ef268
=========================

Build C follows build B of commit 305830a (:doc:`rebuild_7eb71a0`) in the same build folder, so it did
not start from an empty one. Commits 20d3eed and a1ef268 changed only the ECO script, and the content stamps
redid the partition's ECO (same database, GDS and views as before, by checksum) and the top's ECO, with the
top's reports, GDS, reference netlist and views after it. ``NUM_THREADS=8`` throughout.

Changes
-------

- A cell on a gating path under the gating margin that has no larger size in the kit is buffered (a buf_4
  beside it that drives its loads) where its output slew is over 1.0 ns. On build B's database this buffered
  the nand4_1 of the flat-timing path, which drove 430 um of wire at 1.64 ns.
- The later ECO rounds speed up every standard-cell driver whose slew is within the slew margin (10%) of the
  library's limit of 2.507 ns, and a round that leaves one counts as a miss, so that a third round runs.
  Build A had failed electrical on the o21ai_1 ``u_router/_2111_`` at 2.523 ns; the ECO's own extraction had
  read 2.46 ns on it.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC, 2026-12-24 and 25)
     - wall time
   * - partition ECO, reports and views
     - 22:55:56
     - 9 min, and the ECO once more (5 min) for the stamp of commit a1ef268
   * - top ECO (two rounds)
     - 23:09
     - 97 min
   * - top GDS, final and ECO reports, reference netlist and views
     - 00:45:50
     - 8 min
   * - partition sign-off run (6 cores), beside the top's ECO
     - 23:04:29
     - 44 min
   * - top sign-off run (8 cores) at commit 475d4eb
     - 01:15:40
     - see below

Top ECO
-------

Round 1 did what build B's did (1,026 cells new, resized or moved, 1,919 nets routed again). Round 2 sized 4
drivers for their load, sped up 4 drivers near the slew limit, sized or buffered 4 slow drivers and 4 cells on
gating paths, and routed 58 nets again; after it no setup, hold, SRAM-input or slew miss remained on its own
extraction, so no third round ran::

   9_eco: 0 routing violations
   9_eco: cells 502868, utilization 50.9%, WNS 0.000 ns, TNS 0.000 ns, worst hold 0.055 ns

Flat timing
-----------

``make flat-timing`` reads the same path as in build B, with the same delays::

   Startpoint: u_stream2/u_segment/sts_lines[9]$_DFF_PN0_
   Endpoint: u_ahb/u_file_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
      0.001     4.204 ^ u_stream2/u_segment/sts_lines[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      0.363     4.567 ^ u_stream2/u_segment/sts_lines[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.465     5.031 ^ u_stream2/output6630/X (sg13g2_buf_1)
      0.637     5.669 ^ place9741/X (sg13g2_buf_2)
      0.704     6.372 ^ place9740/X (sg13g2_buf_2)
      0.311     6.684 v u_ahb/_2786_/Y (sg13g2_o21ai_1)
      0.701     7.385 ^ u_ahb/_2787_/Y (sg13g2_a221oi_1)
      1.643     9.028 v u_ahb/_2795_/Y (sg13g2_nand4_1)
      0.697     9.725 ^ u_ahb/_2816_/Y (sg13g2_nor4_1)
      0.837    10.562 v u_ahb/_2817_/Y (sg13g2_nand3_1)
      0.012    10.574 v u_ahb/u_file_gate/u_cell/GATE (sg13g2_slgcp_1)
             10.544   data required time
             -0.030   slack (VIOLATED)

None of its cells was sized or buffered. Two scratch sessions on build C's ECO database show why:

- On the ECO's extraction, with the partitions' Liberty views, the path reads +0.015 ns, under the gating
  margin of 0.2 ns, and the new gating-path step sizes ``_2816_``, ``place9740`` and ``place9741`` and buffers
  ``_2795_``.
- Within an ECO round, the global routes are started again before repair, and the same path reads +0.420 ns
  on their estimate. Each cell that a round sizes gets that estimate on its nets, so by the time the
  gating-path step ran in round 2 the path was timed partly on global-route parasitics (round 2's setup
  repair went from -0.097 to -0.289 ns as it sized cells). The end-of-round check counts only negative setup
  slack, so no third round looked at the path on its own extraction.

The top's sign-off, which times the partition by its view and the top by its own extraction, reads the path
at +0.087 ns. In the flow's own sessions the partition's view reads it 0.045 ns better than the flat netlist (``sts_lines[9]`` at 4.992 ns
against 5.031 ns, from the same clock pin arrival), because ``flow/steps/abstract.tcl`` writes every corner's
view from the nominal extraction, while sign-off and ``make flat-timing`` scale it by 1.12 at slow. Both causes
are open: the ECO should time each sizing step on its own extraction and count gating paths under their margin
as a miss, and the partition's views should be written from the extraction scaled as sign-off scales it. The
second changes the top's inputs and needs a rebuild of the top from placement.

Commit 8fb6d7d made the first change, and was reverted after this trial. A trial of its ECO on a copy of build C's routed top (``NUM_THREADS=4``,
beside the sign-off run) logged each gating path that it sized::

   eco: gating path to u_ahb/u_file_gate/u_cell/GATE from u_stream2/sts_lines[9], slack 0.013 ns
   eco: after round 2, 2 gating paths under 0.2 ns
   eco: gating path to u_ahb/_2891_/GATE from ahb_hready, slack 0.079 ns
   eco: gating path to u_ahb/u_file_gate/u_cell/GATE from u_stream0/sts_lines[10], slack 0.084 ns

Round 1 had not listed the path at all. The trial's third round sized 3 cells and then stopped in the
router's pin access of its detailed routing, with no message in the log and a failing exit status, so its
database and flat timing do not exist. The cause is not yet known. The ahb_hready path, whose cells are all at
their largest size, also makes every build run a third round, which the next change must allow for.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,972 placed (+2.6% against 77,000), 99,774 final (4 x 18,247 + 26,786)
   * - ``make four-state four-state-netlist``
     - passes
   * - ``make skew``
     - passes, 0.617 ns at slow with max RC, 0.307 ns at fast with min RC; insertion 4.314, 2.442 and
       1.817 ns at slow
   * - ``make flat-timing``
     - fails, setup -0.030 ns (func, slow); hold +0.017 ns (fast), shift mode +18.378 ns and +0.017 ns
   * - ``make idle-power``
     - passes, 9.7% (6.356 against 65.733 mW of standard cells, typical)
   * - ``make scan-shift``
     - passes, 48 chains of 369 to 478 flops at the top (18,948 flops), 10 chains in the partition alone
   * - ``make trace``
     - passes, 15,338 cycles, every port equal

Sign-off
--------

The partition's run gave SIGNOFF PASS (31 checks) with the figures of the release build::

   setup_slack_ns=0.18206 hold_slack_ns=0.035346 die_area_um2=1.6885e+06 core_area_um2=1.6469e+06
   cell_area_um2=4.0657e+05 wire_length_um=1.1779e+06 power_mw=14.213 timed_endpoints=23721

The top's first run, at commit e43ae41 (10 cores, beside the own scripts), failed electrical on the pending
row alone::

   fail pending/*: nothing fails under the pending row swa_top:electrical: remove the row

Commit 475d4eb removes the row, and the run was started again. Up to 04:21 it passed every check but DRC and
faults, which had not reported (one DRC deck had run for 2 hours 45 minutes, the other eight had ended): slack 42 of 42, electrical 20 of 20, routing 6 of 6, LVS 12 of 12 and IR
drop 0.05% among them. Its worst setup path is the flat-timing path, read through the partition's view::

   Startpoint: u_stream2 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ahb/u_file_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
      0.0131    2.5431 ^ u_stream2/clk_core (swa_stream)
      2.4242    4.9673 ^ u_stream2/sts_lines[9] (swa_stream)
      0.6291    5.5964 ^ place9741/X (sg13g2_buf_2)
      0.7018    6.2982 ^ place9740/X (sg13g2_buf_2)
      0.3081    6.6063 v u_ahb/_2786_/Y (sg13g2_o21ai_1)
      0.6979    7.3041 ^ u_ahb/_2787_/Y (sg13g2_a221oi_1)
      1.6365    8.9407 v u_ahb/_2795_/Y (sg13g2_nand4_1)
      0.6865    9.6272 ^ u_ahb/_2816_/Y (sg13g2_nor4_1)
      0.8237   10.4509 v u_ahb/_2817_/Y (sg13g2_nand3_1)
      0.0118   10.4627 v u_ahb/u_file_gate/u_cell/GATE (sg13g2_slgcp_1)
            10.5497   data required time
             0.0870   slack (MET)

The worst hold path is +0.081 ns at fast in both modes.
