Rebuild of the top at commits 7eb71a0 and 305830a
=================================================

Two builds follow the release build of commit 752aa63 (:doc:`release_1_0`). Neither started from an empty
build folder: each began from a copy of the previous build's databases, and the flow's content stamps redid
the stages whose inputs had changed.

- Build A, commit 7eb71a0 (``NUM_THREADS=8``), from the release build: the top's clock script renames the tree
  builder's gate clone into its module, the ECO extracts between rounds in a session of its own (commit
  6c6cfad), and the top's ECO sized gating paths to 0.45 ns. The stamps redid the partition's ECO (same
  database and GDS as before, since only the top's ECO code had changed) and the top from its tree stage.
- Build B, commit 305830a (``NUM_THREADS=8``), from build A's routed top: the ECO sizes only the data part of
  a gating path, and the top's gating margin is its setup margin again. Only the ECO stages were redone.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC, 2026-12-24)
     - wall time
   * - A: partition ECO, reports and views
     - 16:54:55
     - 8 min
   * - A: top from the tree stage to GDS, reports, reference netlist and views
     - 17:03:09
     - 150 min (tree 3, route 39, final reports 4, ECO 90 with three rounds, the rest 12)
   * - A: partition sign-off run (6 cores), beside the top build
     - 17:03:09
     - 34 min
   * - A: partition sign-off run with ``--release`` (6 cores), at commit 98a866d
     - 18:26
     - 25 min
   * - A: top sign-off run (8 cores), at commit f1e40a1, beside build B
     - 19:50
     - more than 136 min; DRC had not ended at 22:06
   * - B: top ECO to GDS, reports, reference netlist and views
     - 19:47
     - 131 min (final reports 3, ECO 119 with two rounds, the rest 9), beside build A's top sign-off

Partition
---------

The partition's database, GDS and views are those of the release build (same checksums, and ``rebuilt`` passes
9 of 9 items). Its sign-off run gave SIGNOFF PASS (31 checks)::

   setup_slack_ns=0.18206 hold_slack_ns=0.035346 die_area_um2=1.6885e+06 core_area_um2=1.6469e+06
   cell_area_um2=4.0657e+05 wire_length_um=1.1779e+06 power_mw=14.213 timed_endpoints=23721

With ``--release`` it gave SIGNOFF FAIL on mutants alone (24 of 30 by the top's bench, bar 26; 19 of 20 in
control), the survivors listed in ``signoff/pending``. The first release run also failed the project fault
``clock_gate_test_pin_on_enable``: a copy of a build over 3 GB leaves out files over 1 MB, so the clean copy had
no ``final.v`` to shift. Commit 98a866d names the netlists that the release faults read (``needs``), and the
second run passed all four faults.

The partition's worst setup path at sign-off (func, slow, max RC), from ``scripts/path_excerpt.py``::

   Startpoint: scan_in[8] (input port clocked by clk_core)
   Endpoint: u_retbuf/rd_data[37]$_DFF_PN0_
      7.7600    9.4923 v input external delay
      0.6206   10.1163 v hold8146/X (sg13g2_dlygate4sd3_1)
      0.2042   10.3205 v scan_in_8_buffer/X (sg13g2_buf_4)
      0.0215   10.3420 v u_retbuf/rd_data[37]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
             10.5241   data required time
              0.1821   slack (MET)

Gate clone (C8)
---------------

A scratch run of the tree stage on the release build's stitched database printed the clones before and after
each step: none after the tie repair or the gate placement, one (``clone_1_u_ahb/_2891_``) after
``clock_tree_synthesis``. The tree builder makes it, for a gate whose clock reaches both registers and a
macro's side. Build A renames it to ``u_ahb/clone_1__2891_`` and its net to ``u_ahb/clonenet_1__1415_``; its
ECO, final-report and ECO-report logs have no STA-1648 or STA-1650 warning (the release build had 18 in each
report log and 216 in the ECO's).

Top ECO of build A
------------------

Round 2 left -0.016 ns of setup on its own extraction, so a third round ran; it ended with 0 routing
violations, WNS 0.000 ns and worst hold +0.054 ns. The gating-path sizing at 0.45 ns sized 1, 9 and 5 cells in
the three rounds. Among them were clock buffers on those paths' launch and capture clocks, against the release
build's ECO::

   clkbuf_0_clk_core      sg13g2_buf_8 -> sg13g2_buf_16
   clkbuf_1_0_0_clk_core  sg13g2_buf_8 -> sg13g2_buf_16
   clkbuf_1_0_1_clk_core  sg13g2_buf_8 -> sg13g2_buf_16
   clkbalance16792        sg13g2_buf_8 -> sg13g2_buf_16
   clkbalance16795        sg13g2_buf_8 -> sg13g2_buf_16
   clkdelay13945          sg13g2_buf_2 -> sg13g2_buf_4

They brought u_ahb's registers 0.13 ns earlier, so skew over both levels rose from 0.621 to 0.797 ns, and
flat timing read -0.168 ns from ``ahb_haddr[6]`` (its budget counts from the mean arrival, 4.425 ns) to
``u_ahb/read_select[16]`` (3.560 ns). A path's pins run from its endpoint back to the clock source, and the
sizing took every output on them. Commit 305830a stops at the startpoint and skips clock nets. The same
session showed that the flow reads the flat-timing gating path (``u_stream2`` ``sts_lines[9]`` to u_ahb's
register-file gate) at +1.16 ns on the views before the ECO, so no gating margin within reason reaches it;
the top's gating margin is its setup margin again.

Top sign-off of build A
-----------------------

The run at commit f1e40a1 (8 cores, beside build B) reported, up to 22:06: lock, rebuilt (11 of 11, the views
of build A being committed in f1e40a1), size, design, structure, crossings, equivalence, placement,
antenna, grid, parasitics, slack (42 of 42), bench, RTL, corners, routing (6 of 6), coverage, gate
simulation, clocks, constrained, exceptions, SDC, power, macros, mutants, IR drop (0.05%) and LVS (12 of 12)
pass. Electrical fails::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_router/_2112_/C1 2.523 ns (at most 2.507),
        u_router/_2111_/Y 2.522 ns (at most 2.507)

The driver is an o21ai_1, which has no larger size, and the slack on the net is above the ECO's setup margin,
so its slow-driver sizing did not see it; the release build passed this check. DRC and faults had not been
reported.

Worst setup path at sign-off (func, slow, max RC)::

   Startpoint: ahb_hready (input port clocked by clk_core)
   Endpoint: u_ahb/_2891_ (rising clock gating-check end-point clocked by clk_core)
      5.3000    9.4755 ^ input external delay
      0.1100    9.6114 ^ input12003/X (sg13g2_buf_16)
      0.2584    9.8698 v u_ahb/_1696_/Y (sg13g2_nand3_1)
      0.2240   10.0938 v u_ahb/place11752/X (sg13g2_buf_16)
      0.1650   10.2588 v u_ahb/rebuffer14900/X (sg13g2_buf_16)
      0.3991   10.6579 v u_ahb/rebuffer14899/X (sg13g2_buf_16)
      0.1268   10.7847 ^ u_ahb/_1697_/Y (sg13g2_inv_16)
             10.9433   data required time
              0.1582   slack (MET)

Worst hold path at sign-off (fast, min RC) ends at ``u_router/q_tag[14]`` behind u_router's gate and its
delay cells, +0.0803 ns.

Own scripts on build A
----------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 78,972 placed (+2.6% against 77,000), 99,784 final (4 x 18,247 + 26,796)
   * - ``make four-state four-state-netlist``
     - passes (1,162 cycles, 0 errors)
   * - ``make skew``
     - fails, 0.797 ns at slow with max RC (earliest u_ahb ``cfg_lba_base[29]``, latest u_cmd ``word0_q[25]``),
       0.284 ns at fast with min RC; insertion 4.366, 2.376 and 1.817 ns
   * - ``make flat-timing``
     - fails, setup -0.168 ns in func at slow; hold +0.017 ns at fast
   * - ``make idle-power``
     - passes, idle 9.7% of the sustained workload's standard-cell power (6.388 against 65.773 mW, typical,
       98.8% of pins annotated; estimate)
   * - ``make scan-shift``
     - passes, 48 chains of the top and its partitions, 18,948 scan flops, longest chain 478
   * - ``make trace``
     - passes, 15,338 cycles of the sustained workload, every port equal to the sky130 reference

Build B
-------

Build B's ECO ran two rounds: no setup, hold or SRAM-input miss was left after round 2, with 0 routing
violations, WNS 0.000 ns and worst hold +0.055 ns on its own extraction. The gating-path sizing sized 0 and 4
cells, none of them a clock buffer. Its ECO reports (the flow's extraction) give WNS 0.000 ns at slow, fast
and typical, worst hold +0.222 ns at slow and +0.062 ns at fast, and the top's registers at 3.566 to 4.101 ns
at slow (mean 3.789). Its sign-off run has not been made.

.. list-table:: Own scripts on build B
   :header-rows: 1

   * - script
     - result
   * - ``make skew``
     - passes, 0.618 ns at slow with max RC (earliest u_clkctl ``g_sync[2].u_overflow_sync/u_stage1``, latest
       u_cmd ``word0_q[32]``), 0.307 ns at fast with min RC; insertion 4.314 ns in all, 2.442 ns to a partition
       pin, 1.817 ns inside a partition
   * - ``make flat-timing``
     - fails, setup -0.030 ns in func at slow; hold +0.017 ns at fast (+0.188 ns at slow)
   * - ``make clock-figures``
     - :doc:`clock_tree_release`
   * - idle power, scan shift, trace, four-state, cell count
     - not run on build B before this record; build A's figures above

The flat-timing miss of build B is the release build's path, 0.013 ns worse::

   Startpoint: u_stream2/u_segment/sts_lines[9]$_DFF_PN0_
   Endpoint: u_ahb/u_file_gate/u_cell (rising clock gating-check end-point clocked by clk_core)
       0.363     4.567 ^ u_stream2/u_segment/sts_lines[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.465     5.031 ^ u_stream2/output6630/X (sg13g2_buf_1)
       0.637     5.669 ^ place9741/X (sg13g2_buf_2)
       0.704     6.372 ^ place9740/X (sg13g2_buf_2)
       0.311     6.684 v u_ahb/_2786_/Y (sg13g2_o21ai_1)
       0.701     7.384 ^ u_ahb/_2787_/Y (sg13g2_a221oi_1)
       1.643     9.028 v u_ahb/_2795_/Y (sg13g2_nand4_1)
       0.697     9.725 ^ u_ahb/_2816_/Y (sg13g2_nor4_1)
       0.837    10.562 v u_ahb/_2817_/Y (sg13g2_nand3_1)
                10.574   data arrival time
                10.544   data required time (capture 11.140, uncertainty -0.300, CRPR +0.103, setup -0.400)
                -0.030   slack (VIOLATED)

The top's sign-off reads this path through the partition's Liberty view (arc 2.42 ns from the clock pin against
2.50 ns flat) at +0.10 ns, and the flow's ECO at +1.16 ns, so none of the three ECO settings tried (gating
margin 0.2 ns, 0.45 ns, data path only) sized it. The nand4_1 and a221oi_1 on it have no larger size in the
library; the path needs restructuring or the buffers ``place9741`` and ``place9740`` sized from flat timing.
