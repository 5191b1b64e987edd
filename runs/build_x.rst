Build X: release 1.2
====================

Build X is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=3 SIGNOFF_ARGS=--release`` from a
clean checkout of commit f919b0e with an empty build folder, started at 22:25:11 UTC on 2026-12-28. It ended
with status 0 at 01:01:16 UTC on 2026-12-29 after 156 minutes: both levels gave SIGNOFF PASS under
``--release``, each compared with ``runs/signoff.csv`` in the same run, and every own script passed, the
stricter antenna deck included. It is the first layout that holds both repairs made after release 1.1 (the
held capture reset and the diodes at the top's SRAM inputs and input ports) and signs off.

The partition's views and manifest equal those that ``handoff/`` holds (build K's), and so do the top's (build
V's). ``rebuilt`` compared them in the sign-off runs (7 of 7 in the partition, 8 of 8 at the top), and the
manifests of ``swa_stream``, ``swa_top`` and the sky130 reference in ``build/handoff/`` equal the committed ones
line for line, so the GDS, DEF, SPEF and netlists of build X, none of them committed, have the checksums that
``handoff/*/manifest.txt`` gives. ``make handoff-check``, run afterwards on the same folder, passed every check:
the largest difference of the views' 12 arcs against the netlists was 0.033 ns in the partition and 0.082 ns at
the top.

The top's ECO ran whole under make for the first time since its later rounds run in sessions of their own. Its
databases after every round are those of builds V and W (run record *Builds V and W: the top ECO in sessions of
its own*):

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256, build X
     - builds V and W
   * - round 1
     - ``0d8d1038…``
     - the same
   * - rounds 2, 3 and 4
     - ``1707b0ed…``, ``5152e04a…``, ``3b3b44de…``
     - the same
   * - round 5, ``eco.odb``
     - ``957990c5…``
     - the same
   * - ``eco.def``, ``eco.v``
     - ``f09600fa…``, ``a296e981…``
     - the same

The ECO's own report is build V's: ``9_eco: cells 503818, utilization 50.9%, WNS -0.014 ns, TNS -0.026 ns, worst
hold 0.031 ns``. The layout picture ``runs/build_v_swa_top_route.png`` was drawn from a GDS with the same
checksum as build X's top GDS (``bb0b97a6…``), and ``runs/build_k_swa_stream_route.png`` from the partition's.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (2026-12-28 and 29)
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports, views and hand-off
     - 22:25:11
     - 15 min (placement 1, route 6, ECO 4)
   * - swa_stream sign-off run with ``--release`` (3 cores), beside the top's build
     - 22:40:29
     - 12 min
   * - swa_top, RTL to GDS, reports, reference netlist and hand-off views
     - 22:40:29
     - 71 min: placement 4, clock tree 2, route 16, final reports 2, ECO 41 (round 1 with its extraction 18,
       rounds 2 to 5 and the result 22), GDS, ECO reports, reference and views 5
   * - swa_top sign-off run with ``--release`` (8 cores)
     - 23:51:20
     - 69 min, of which the release faults 52
   * - own scripts (``make -k scripts``) with the stricter antenna deck, beside the top's sign-off
     - 23:51:20
     - 70 min (stricter antenna deck 5 min on the partition and 21 on the top)
   * - whole command
     - 22:25:11
     - 156 min (9,365 s), exit status 0

Sign-off runs
-------------

``swa_stream`` gave SIGNOFF PASS with ``--release``, 32 checks (frozen and levels not applicable), in 12
minutes at 3 cores beside the top's build: lock 2 of 2, rebuilt 7 of 7, slack 42 of 42, electrical 19 of 19,
faults 4 of 4, record 15 of 15, mutants 28 of 30 and 19 of 20 in control, lines 99.2% and branches 99.1%,
gate-level runs 24 of 24, DRC 3 of 3 on the main rules (a release over 10,000 cells leaves out the extra rules,
and density was not checked), LVS 10 of 10, IR 0.042% (estimate, supplies ideal at the TopMetal1 pins). Its
figures::

   setup_slack_ns=0.081393 hold_slack_ns=0.04162 die_area_um2=1.6845e+06 power_mw=17.098 timed_endpoints=22917
   exceptions=17 excepted_endpoints=3165

``swa_top`` gave SIGNOFF PASS with ``--release``, 33 checks (frozen not applicable), in 69 minutes at 8 cores:
lock 2 of 2, rebuilt 8 of 8, slack 42 of 42, electrical 19 of 19, LVS 12 of 12, DRC 3 of 3 on the kit's main
rules (the extra rules and density not run, as in the partition), mutants 29 of 30 and 19 of 20 in control,
lines 99.5% and branches 98.7%, gate-level runs 24 of 24, goals 3 of 3, levels 1 of 1 (the partition's run of
the same build), IR 0.119% (estimate, supplies ideal at the TopMetal2 pins), faults 2 of 2 and record 17 of 17.
Its figures::

   bench_sustained_mbps=1188 bench_fetch_latency_cycles=7 die_area_um2=1.5066e+07 power_mw=86.748
   setup_slack_ns=0.090868 hold_slack_ns=0.057031 timed_endpoints=25098 exceptions=19 excepted_endpoints=204

``excepted_endpoints`` is 204, the figure that ``runs/signoff.csv`` holds since build U. The top's worst
paths, from the sign-off run's slack items::

   setup/func/slow_1p08V_125C   +0.091 ns  ahb_hsize[0] to u_ahb/read_select[11]$_DFF_PN0_/D
   setup/func/typ_1p20V_25C     +1.720 ns  ahb_hsize[0] to u_ahb/read_select[10]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    +0.057 ns  u_router/fetch_rsp_data[46]$_DFF_PN0_/Q to u_cpl/read_q[57]$_DFF_PN0_/SCD
   hold/func/slow_1p08V_125C    +0.314 ns  u_router/int_rd_count[2]$_DFF_PN0_/Q to u_index/rows_left[3]$_DFF_PN0_/D

The surviving mutants are those of builds J and U: in the partition a block macro's write enable, the
``!entry_valid[0]`` term of ``new_prompt`` held at one and the ``slot_held`` term of ``release_held``; at the
top the ``mode == FLUSH`` term of ``busy`` and ``outstanding < PROMPT_LEAD`` held at one (control).

Held capture reset on the final netlists
----------------------------------------

The last phases of the ``cam_reset`` runs hold a capture reset through a stream's enable and disable (run record
*Build K: the held capture reset*). The sign-off command's gate-level runs ran them from four starts at each
level, on the partition's final netlist and on the top's final netlist, and all passed. From the seed-1 runs::

   [499.438 us] cam_reset: STATUS.busy read 0 31 core cycles after CTRL = 0x100 with rst_cam1_n held
   [523.562 us] cam_reset: with rst_cam1_n held, STATUS.busy 0 in all 488 reads over 2000 cycles, and
                STATUS.busy read 0 after the flush (127 polls), with 1 index halves sent, 0 not completed and
                0 records not read
   cam_reset: rst_cam_n held, sts_busy low from 20 to 2024 core cycles after cfg_enable fell

The top's gate-level runs take the partitions from their RTL; the partition's run covers its final netlist.

Own scripts
-----------

``make -k scripts`` ran beside the top's sign-off and every script passed:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make count-cells``
     - passes, 80,219 placed (4 x 15,359 + 18,783, +4.2% against 77,000), 101,834 final (4 x 18,482 + 27,906)
   * - ``make four-state four-state-netlist``
     - passes, 1,161 cycles with no control output unknown, on the RTL and on the final netlists
   * - ``make skew``
     - passes, 0.656 ns at slow with max RC, 0.305 ns at fast with min RC; insertion 4.255 ns, 2.288 ns to a
       partition pin, 1.794 ns inside a partition (slow)
   * - ``make flat-timing``
     - passes, setup +0.182 ns (func, slow), hold +0.012 ns (func, fast); shift +16.307 and +0.012 ns
   * - ``make idle-power``
     - passes, 12.1% (7.629 mW idle against 63.002 mW sustained, standard cells, typical, 98.8% of pins
       annotated; estimate)
   * - ``make scan-shift``
     - passes, 10 chains in the partition (longest 400) and 48 at the top (longest 478)
   * - ``make trace``
     - passes, 15,330 cycles, 0 differing, every port equal to the sky130 reference
   * - ``make antenna-strict``
     - passes at both levels (next section)

Stricter antenna deck
---------------------

``make antenna-strict`` ran the stricter copy of the kit's deck, made at run time from the kit's
``antenna.drc``, on each level's final GDS. No gate is above 220 at either level. The partition has no gate at
200 or more. The top's GDS, which holds the partitions, has two markers at 200.7 on Metal4, both on one gate::

   within Ant.b_Metal4 200.7 in swa_top: u_index/_3153_ (sg13g2_nor2b_1) A=u_index/net8968, B_N=u_index/read_q\[59\]

These are the markers of build U's top. A ratio from 200 to 220 may stand, so no route was changed.

Not done
--------

The kit's extra DRC rules and density were not run at either level: a release over 10,000 cells leaves them
out, and there is no metal fill.
