Build K: the held capture reset
===============================

Build K made the layouts of the RTL that mends the held capture reset (commit 01ab1d9). It started as
``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4`` from a clean checkout of that commit with an
empty build folder at 05:33 UTC on 2026-12-27. Two misses followed, one at each level, and each fix was
committed and its stages redone on the same folder, by content: the partition's ECO at commit 96b3fe4 and the
top from its floorplan at commit 7faadf3. Build K is therefore not a release run.

Fault and test
--------------

A capture reset that asserts while the stream is idle gives ``swa_segment`` no falling ``cam_live`` edge, so
``drop_reset`` stays low. A stream enabled and disabled again while that reset is held reached FLUSH with an
empty FIFO and packer and waited there for ``cam_live``, counted in ``sts_busy``. ``STATUS.busy`` therefore
stayed set, and ``LBA_BASE`` and ``LBA_BLOCKS`` of the stream were refused, until the reset ended.
``capture_wait`` now covers every FLUSH with ``cam_live`` low.

The new last phases of the ``cam_reset`` runs (document *Verification*, section Testbench) were run on the RTL
and netlists of release 1.1 (commit 83f2066, build J's netlists) and of commit 01ab1d9, with the sign-off
command's gate-level check restricted to ``cam_reset`` for the netlists.

.. list-table::
   :header-rows: 1

   * - level and model
     - release 1.1
     - commit 01ab1d9
   * - top, RTL
     - fails: ``STATUS.busy still 1 after 50 polls, 202 core cycles after CTRL = 0x100 with rst_cam1_n held``;
       the ring writes answered with ERROR; busy in 444 of 444 reads over 2,000 cycles and after the flush
     - passes: busy reads 0 31 cycles after the disable's address phase and in all 488 reads over 2,000
       cycles; the flush sends the open half
   * - top, synthesized and final netlists (partition from its RTL), four starts each
     - fails from every start, with the first line above
     - passes
   * - partition, RTL
     - fails: ``sts_busy high in 2000 of the 2000 core cycles from 24 after cfg_enable fell``
     - passes: ``sts_busy`` low from 20 to 2,024 cycles after the disable
   * - partition, synthesized and final netlists, four starts each
     - fails from every start, with the same line
     - passes (build K's netlists)

The unchanged benches pass ``cam_reset`` on the RTL of release 1.1, so neither level's bench had seen the
fault. The partition's case first let the reset fall inside the disable's 16-cycle wait, which makes the drop a
capture-reset drop, and it passed on the RTL of release 1.1. The case now waits for every earlier drop to end.

Partition: shift recovery through the test-mode reset
-----------------------------------------------------

The partition's sign-off at commit 01ab1d9 failed ``slack`` at one item::

   fail recovery/shift/slow_1p08V_125C: -0.66858 ns (at least 0), rst_core_n to
   u_fifo/bank_word[741]$_DFF_PN0_/RESET_B; 23 of 3624 endpoints miss, by 8.981 ns in all

In test mode ``rst_core_n`` resets the capture side through the test-mode mux that drives ``keep_reset_n``,
and shift leaves that path 8 ns of the 40 ns period. Design repair at placement had built the net's tree of 187
buffers from buf_1, ten deep. Build J's tree was as deep and met the path by 0.31 ns. The flow's own shift
report had shown the miss (``final shift slow_1p08V_125C: WNS -0.751 ns``), but no stage repairs shift paths.
The partition's ECO now sizes every buffer of the tree to buf_4 and its driver one size (commit 96b3fe4). The
net is static in functional mode, and no port path changes, so the partition's views written before the ECO
stay valid and the top did not restart.

.. list-table::
   :header-rows: 1

   * - partition
     - shift WNS (flow, slow)
     - sign-off setup
     - sign-off hold
     - cells
   * - commit 01ab1d9
     - -0.751 ns
     - -0.669 ns (shift recovery)
     - +0.042 ns
     - 68,975
   * - commit 96b3fe4
     - 0.000 ns
     - +0.081 ns
     - +0.042 ns
     - 68,903

The partition's sign-off at commit 96b3fe4 then passed every check but ``rebuilt``, whose committed views were
still release 1.1's: 31 checks, mutants 28 of 30 and 19 of 20 with build J's three survivors, gate-level runs
24 of 24, LVS 10 of 10, DRC 3 of 3 on the main rules.

Top: AHB-Lite address phase
---------------------------

The top, built on the new partition views, missed setup from its placement on::

   Startpoint: ahb_hsize[2] (input port clocked by clk_core)
   Endpoint: u_ahb/read_select[15]$_DFF_PN0_
   ...
     1    0.051    0.768    0.687   10.799 v u_ahb/_1715_/Y (sg13g2_nand3_1)
     1    0.261    0.096    0.128   11.633 ^ u_ahb/wire16436/X (sg13g2_buf_16)
   ...
                                    -0.425   slack (VIOLATED)

The address-phase decode started under the AHB-Lite pins at (3,822, 3,338) um, and ``read_select`` and the
second half of its decode stood at (2,423, 2,332) um, beside the register file at the centre of the die. The
path crossed about 2.5 mm inside its 4.4 ns. Build J's placement had the same cells in the same two places and
met the path by 0.14 ns, so the margin rested on the placer's choices. The top's floorplan now keeps every cell
from the address-phase inputs to the first registers (197 cells, 44 of them registers) in a region across the
east strip and 300 um deep under the pins (commit 7faadf3). A region 200 um wide and 100 um deep, centred on the
pins, was also tried and was worse (-0.434 ns at placement, -0.653 ns after the clock tree), because the pins
span 700 um and the data-phase logic of ``data_error`` then missed instead.

.. list-table::
   :header-rows: 1

   * - top
     - placement
     - clock tree
     - route
     - ECO
   * - commit 01ab1d9 views, no region
     - -0.450 ns
     - -0.828 ns
     - -0.901 ns
     - -0.425 ns
   * - commit 7faadf3, region 780 x 300 um
     - -0.117 ns
     - -0.261 ns
     - -0.639 ns
     - -0.270 ns

The figures are the flow's own reports at the slow corner, those after the ECO on the sign-off RC. The region took most of the wire out of the path, but the top still misses after its ECO::

   Startpoint: ahb_hsize[0] (input port clocked by clk_core)
   Endpoint: u_ahb/read_select[10]$_DFF_PN0_
                   0.070    0.002    4.038 ^ u_cmd/table_frame[203]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                            5.300    9.338 v input external delay
     3    0.076    0.224    0.378    9.921 v u_ahb/_1702_/X (sg13g2_or2_2)
     1    0.033    0.504    0.503   10.710 v u_ahb/_1715_/Y (sg13g2_nand3_1)
   ...
     1    0.010    0.115    0.099   12.788 ^ u_ahb/_2900_/Y (sg13g2_nor2_2)
                   0.082    0.003   13.158 ^ u_ahb/read_select[10]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -0.270   slack (VIOLATED)

Three causes remain, read from the reports. The address-phase decode into ``read_select`` is 12 cells deep,
with weak nand3_1 and nor2b_2 cells that have no larger size in the kit. The input budget is counted from the
register at the mean clock arrival (4.038 ns here), while ``read_select`` is clocked 0.58 ns earlier. In the
route stage's report, hold repair had also put a dlygate4sd3_1 (0.66 ns) on ``ahb_haddr[2]`` at the input,
on the net that every address-phase register shares, most likely because the registers under the pins now
take the input almost at once. The next step is to repair such hold misses at the register that needs it, and to bring the
address-phase registers to the mean arrival in the ECO's clock balance.

The routed pictures of build K are ``runs/build_k_swa_stream_route.png`` and ``runs/build_k_swa_top_route.png``,
made by ``make layout-picture`` from its GDS. ``runs/swa_stream_route.png`` and ``runs/swa_top_route.png``
stay those of release 1.1.

Sign-off runs
-------------

``make signoff`` went on from the top's build at commit 7faadf3 (08:57 UTC) with the sign-off command on
both levels and the own scripts, without ``--release``.

``swa_stream`` (commit 96b3fe4 layout, commit 7faadf3 benches): 31 checks passed and ``rebuilt`` failed, as
``handoff/`` holds release 1.1's views. Slack 42 of 42 (setup +0.081 ns, hold +0.042 ns), record 15 of 15,
mutants 28 of 30 and 19 of 20 (build J's survivors), lines 99.2% and branches 99.1%, gate-level runs 24 of 24,
LVS 10 of 10, DRC 3 of 3 on the main rules, IR 0.042% (estimate), power 17.10 mW::

   setup_slack_ns=0.081393 hold_slack_ns=0.04162 die_area_um2=1.6845e+06 power_mw=17.098 timed_endpoints=22917

``swa_top``: 28 checks passed, and ``slack``, ``rebuilt``, ``levels`` and ``record`` failed::

   fail setup/func/slow_1p08V_125C: -0.16312 ns (at least 0), ahb_hsize[0] to u_ahb/read_select[10]$_DFF_PN0_/D;
   5 of 8490 endpoints miss, by 0.4237 ns in all
   fail swa_stream: build/signoff/swa_stream/report.json says FAIL
   fail setup_slack_ns: -0.16312, recorded as 0.14153 (within 0.194)

``levels`` reads the partition's run, which failed only ``rebuilt``. Hold +0.087 ns, electrical 19 of 19, LVS
12 of 12, DRC 3 of 3 on the main rules, routing 6 of 6, gate-level runs 24 of 24 (the new phase of ``cam_reset``
among them), mutants 29 of 30 and 19 of 20, lines 99.5% and branches 98.7%, IR 0.132% (estimate), power
86.32 mW. Each failing item stands in ``signoff/pending``.

Own scripts: cell count passes (80,219 placed, 4 x 15,359 + 18,783, +4.2%), four-state passes on the RTL and the
final netlists (1,161 cycles), skew passes (0.695 ns at slow, 0.309 ns at fast; insertion 4.311, 2.310 and 1.794
ns at slow), and flat timing fails on the same paths (setup -0.328 ns at slow, hold +0.012 ns at fast). Idle power
is 11.6% of the sustained workload's (7.225 mW against 62.553 mW, typical; estimate), scan shift passes through
the 10 chains of the partition and the 48 of the top (longest 478), and the trace against the sky130 reference
covers 15,330 cycles with every port equal. The stricter antenna deck passes at both levels with no gate above
220: none from 200 up in the partition, and at the top markers from 200 to 220 on three nets, the highest 211.0 on
Metal4 at the SQ macro's ``A_MEN``, then 200.6 on TopMetal1 at the input buffer of ``ahb_hready`` and 200.3 on
Metal4 at ``wire3557`` on ``ahb_hwdata[17]``. ``make signoff`` ended with status 2, from the top's sign-off and
flat timing.

What was not run
----------------

No ``make signoff`` from a clean checkout of the final commit has been run, so the new layouts are not
released. Release 1.1 stays the signed-off release. The top was not iterated past the front-end region, and
the ``--release`` bars were not run on build K.
