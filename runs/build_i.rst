Build I: both levels from the design-fault fixes
================================================

Build I lays out the RTL of the design-fault fixes at both levels. It started as ``make signoff
NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS="--release --record"`` from a clean checkout of
commit d066437 with an empty build folder, at 20:28:47 UTC on 2026-12-26. The sign-off command refuses the two
flags together ("CI and releases compare figures with the record; write it in a run of your own"), so every
sign-off run of build I was started by hand with ``--record``. Misses found on the way were fixed in the
flow or the bench, the checkout was brought to the fixing commit, and ``make`` redid the stages whose inputs
had changed, on the same build folder. Build I is therefore not the release run, which starts from an empty
folder.

.. list-table::
   :header-rows: 1

   * - commit of the checkout
     - stages redone (UTC)
     - sign-off and own scripts
   * - d066437
     - everything, from 20:28:47: partition 12 min, top to its ECO report 77 min
     - partition: 30 checks pass, ``rebuilt`` fails (views of release 1.0.1 committed). Top: ``slack`` 42 of
       42, ``electrical`` fails on u_cpl's ``A_DOUT[35]`` (71.72 fF, at most 64)
   * - 96352ec (top ECO: SRAM outputs, hold step on the extraction)
     - partition ECO and reports (same figures), top ECO and after, 22:01 to 22:50
     - partition: ``gatesim`` fails on the new test-mode segment of overflow; top: 29 pass, ``rebuilt`` and
       ``levels`` fail. Own scripts: count, four-state and skew pass, flat timing fails (hold -0.018 ns)
   * - 58cd44a (partition bench)
     - none
     - partition: 30 pass, ``rebuilt`` fails; ``gatesim`` 24 of 24 on build I's netlists
   * - 9770a43 (partition ECO: SRAM input hold)
     - partition ECO and after, top ECO (its stage script changed) and after, from 23:16
     - views committed at ef6fca6, both sign-off runs and ``make -k scripts`` at that commit: see below

Fixes before and during the build
---------------------------------

The layout trial of commit e81326f (run record *Design faults: bench runs before and after the fixes*,
section Layout trial) left three misses. Each fix below was made before or during build I.

The top's worst path after its ECO stage was a clock-gating check::

   Startpoint: ahb_hready (input port clocked by clk_core)
   Endpoint: u_ahb/clone_1__2963_ (rising clock gating-check end-point clocked by clk_core)
                              5.300    9.464 ^ input external delay
                                      11.280   data arrival time
                                      10.842   data required time
                                      -0.438   slack (VIOLATED)

Yosys gives every group of eight registers with one load enable a clock gate. ``data_write``, ``data_ok`` and
``data_index`` in u_ahb loaded on ``start`` (``hsel & htrans[1] & hready``), so the AHB-Lite inputs, whose
budget counts from the mean register arrival of 3.9 ns, drove the enable of a gate clocked at 1.6 ns. They now
load in every cycle in which ``hreadyout`` is high, which includes every start and is read only under commit
or resume, so their gate is enabled by a register (commit 8147d67). ``read_wait`` and ``read_select`` no longer
pass through the refusal term, which is zero for a read, which takes two gates off the ``haddr`` paths that
missed by 0.08 to 0.12 ns. The top's bench passed 19 of 19 on this RTL, with mutants and coverage unchanged.

In the partition, ``cfg_enable`` reached its port register through a hold delay cell and a buf_1 at the pin
that drove 82 fF of wire to the register 435 um away, at a slew that raised the register's setup time to
0.48 ns (-0.049 ns in the flow's report, -0.007 ns at sign-off). Hold repair with 0.05 ns of setup margin
(commit 8147d67) changed nothing, since the delay cell went in at the tree stage with slack to spare. Every
partition input now gets a buf_4 at its pin (commit d066437).

Hold repair at the top left ``fetch_req_addr`` into ``u_router/req_addr`` at -0.072 ns (RSZ-0064). The ECO
stage now puts a delay cell beside each register data pin under the hold margin whose setup slack allows it
(commit 8147d67). In build I this step found nothing, because it ran after ``repair_timing``, which
re-estimates the nets that it reads, and the same pins read +0.08 ns there against -0.018 ns on the extraction.
Commit 96352ec runs it first in the later rounds, on the extraction.

The top's first sign-off run on build I, at commit d066437, passed ``slack`` (42 of 42) and failed
``electrical`` on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cpl/u_mem/u_macro/A_DOUT[35] 71.72 fF (at most 64)

Repair on the global routes had not seen it, and an SRAM output has no larger size. Commit 96352ec gives every
SRAM output whose extracted load exceeds 58 fF a buf_4 beside its pin, in the later rounds of the ECO stage.
On build I's first ECO database that step buffered exactly this pin.

The partition's sign-off run at commit 96352ec failed ``gatesim`` on the overflow run's new test-mode
segment, on the final netlist only, from every start::

   fail final/test=overflow: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [188.359 us] ERROR block
        after blk_valid fell: slot 1 lba 0x4000 frame 3 last 1 bytes 0 crc 0x1c793c99, expected stream 0 block 2

With ``test_mode`` high the scan stage opens every clock gate that synthesis inferred, so the registers behind
them load in every cycle, which the RTL's load enables hide, and the partition announced a block in every
cycle. Document *Interface* defines only the resets in test mode. The bench now judges only the pins in reset
while ``test_mode`` is high and ends test mode inside the reset (commit 58cd44a). The sign-off command's
``gatesim`` then passed 24 of 24 on build I's netlists, and the mutant figures stayed at 28 of 30 and 19 of 20.

Flat timing across both levels (``make flat-timing``) failed on build I at commit 96352ec::

   func   fast_1p32V_m40C       2.507      0.000     -0.018     -0.124
   flat_timing: func fast_1p32V_m40C: hold slack -0.018 ns

The path runs inside each partition from ``u_segment/write_data[92]`` through ``hold7595`` to ``A_DIN[28]`` of
``u_blkbuf/u_mem1``, the same figure as the partition's ECO report on the flow's extraction, while the
partition's sign-off read +0.007 ns on its own. The partition's ECO now puts a delay cell beside every SRAM input
pin under the 0.05 ns hold margin, after sizing the SRAM drivers (commits b098bef and 9770a43). These pins are
inside the partition, so its views keep every port arc. Five pins took a cell, and the ECO report's worst hold
at fast rose from -0.018 to +0.016 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - trial, commit e81326f
     - build I
   * - swa_top after the tree (flow report, ideal routes)
     - WNS -1.153 ns, TNS -38.186 ns
     - WNS 0.000 ns
   * - swa_top routed, before its ECO stage (final report, extracted)
     - WNS -0.475 ns, hold -0.174 ns (slow), -0.082 ns (fast)
     - WNS 0.000 ns, hold -0.003 ns (slow), -0.084 ns (fast)
   * - swa_top after its ECO stage (report of the ECO database)
     - WNS -0.438 ns, hold -0.072 ns (fast)
     - WNS 0.000 ns, hold +0.039 ns (fast)
   * - swa_stream at sign-off
     - setup -0.007 ns, hold +0.010 ns
     - setup +0.118 ns, hold +0.041 ns (+0.007 ns before the SRAM input delay cells)

Sign-off runs at commit ef6fca6
-------------------------------

The hand-off views of build I were written by ``make handoff`` and committed (commit ef6fca6), and the
checkout was brought to that commit before both runs. ``swa_stream``, ``signoff run signoff/swa_stream.toml -j
8 --record`` from 00:16 to 00:31 UTC, gave SIGNOFF PASS with 31 checks passed (frozen, levels and record not
applicable): rebuilt 7 of 7, slack 42 of 42, lines 99.2% and branches 99.1%, mutants 28 of 30 and 19 of 20,
gate-level runs 24 of 24, DRC 3 of 3 on the main rules (the extra rules are left out over 10,000 cells), LVS 10
of 10, faults 3 of 3, IR 0.045% (estimate)::

   setup_slack_ns=0.11812 hold_slack_ns=0.04133 die_area_um2=1.6845e+06 power_mw=17.284 timed_endpoints=22917

``swa_top``, ``signoff run signoff/swa_top.toml -j 8 --record`` from 00:31 to 00:51 UTC after the partition's
run, gave SIGNOFF PASS with 31 checks passed (frozen, faults and record not applicable): rebuilt 8 of 8, levels
1 of 1 (the partition's run just before), slack 42 of 42, electrical 19 of 19 (the worst SRAM output load
57.67 fF, at most 64), lines 99.5% and branches 98.7%, mutants 29 of 30 and 19 of 20, gate-level runs 24 of
24, goals 3 of 3 (1188 MB/s, fetch latency at most 10 cycles, die area 15,066,233 um2), routing 6 of 6, LVS 12
of 12, DRC 3 of 3 on the main rules, IR 0.099% (estimate)::

   setup_slack_ns=0.14153 hold_slack_ns=0.070261 die_area_um2=1.5066e+07 power_mw=85.914 timed_endpoints=25094

The release fault of the top (a changed sky130 reference) runs only with ``--release`` and did not run.

Own scripts
-----------

``make -k scripts`` ran at commit ef6fca6 beside both sign-off runs.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 80,168 placed (4 x 15,362 + 18,720, +4.1% against 77,000), 101,487 final (4 x 18,578 + 27,175)
   * - ``make four-state four-state-netlist``
     - passes, 1,161 cycles with no control output unknown, on the RTL and on the final netlists
   * - ``make skew``
     - passes, 0.654 ns at slow with max RC, 0.328 ns at fast with min RC; insertion 4.530 ns, 2.376 ns to a
       partition pin, 1.884 ns inside a partition
   * - ``make flat-timing``
     - passes, setup +0.241 ns (func, slow), hold +0.016 ns (func, fast)
   * - ``make idle-power``
     - passes, 10.1% (6.305 mW idle against 62.142 mW sustained, standard cells, typical; estimate)
   * - ``make scan-shift``
     - passes, 10 chains in the partition (longest 400) and 48 at the top (longest 478)
   * - ``make trace``
     - passes, 15,330 cycles of the sustained workload, every port equal on the IHP final netlists and the
       sky130 reference netlist
   * - ``make antenna-strict``
     - partition passes (5 minutes), two gates at 203.8 on Metal3 (limit 200, up to 220 allowed), the input of
       ``hold7654`` on ``write_data[71]``; the top's run had not finished at landing, and passed on the same GDS
       afterwards (21 minutes at 3 threads, no gate above 220, eight from 200 to 220)

Release run
-----------

Build I is not the release run. ``make signoff`` with ``--release`` from a clean checkout of commit 0619578 and an
empty build folder (run record *Build J: release 1.1*) rebuilt these layouts byte for byte and passed at both
levels, against the committed views and ``runs/signoff.csv``, with the top's release fault. The kit's extra DRC
rules and density were not run at the top, as in release 1.0.1.
