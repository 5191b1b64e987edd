Build J: release 1.1
====================

Build J is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--release`` from a
clean checkout of commit 0619578 with an empty build folder, started at 01:23:55 UTC on 2026-12-27. It ended
with status 0 at 04:07:48 UTC after 164 minutes: both levels gave SIGNOFF PASS under ``--release``, each
compared with ``runs/signoff.csv`` in the same run, and every own script passed, the stricter antenna deck
included.

Both levels came out with build I's checksums: the partition's final GDS, and the top's ECO database and final
GDS, are byte for byte those of build I (run record *Build I: both levels from the design-fault fixes*), whose
stages had been redone on one folder at three commits. Every hand-off manifest of build J (``swa_stream``,
``swa_top`` and the sky130 reference) equals the committed one, so the release's GDS, DEF, SPEF and netlists,
none of them committed, have the checksums that ``handoff/*/manifest.txt`` gives.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step (2026-12-27)
     - start (UTC)
     - wall time
   * - swa_stream, RTL to GDS, reports, views and hand-off
     - 01:23:55
     - 14 min (placement 1, route 6, ECO 2)
   * - swa_stream sign-off run with ``--release`` (4 cores), beside the top's build
     - 01:38:23
     - 11 min
   * - swa_top, RTL to GDS, reports, reference netlist and hand-off views
     - 01:38:23
     - 76 min: placement 4, clock tree 2, route 16, final reports 2, ECO with its extraction 45, GDS, ECO
       reports, reference and views 6
   * - swa_top sign-off run with ``--release`` (8 cores)
     - 02:54:10
     - 44 min, of which the release fault 24
   * - own scripts (``make -k scripts``) with the stricter antenna deck, beside the top's sign-off
     - 02:54:10
     - 74 min (stricter antenna deck 5 min on the partition and 23 on the top)
   * - whole command
     - 01:23:55
     - 164 min (9,833 s), exit status 0

Sign-off runs
-------------

``swa_stream`` gave SIGNOFF PASS with ``--release``, 31 checks, in 11 minutes at 4 cores beside the top's
build. Rebuilt 7 of 7 (the LEF, three Liberty views, two SDC files and the manifest), slack 42 of 42, faults 4
of 4, record 15 of 15, mutants 28 of 30 and 19 of 20 in control, lines 99.2% and branches 99.1%, gate-level
runs 24 of 24, DRC 3 of 3 on the main rules (a release over 10,000 cells leaves out the extra rules), LVS 10 of
10, IR 0.045% (estimate). Its figures equal build I's::

   setup_slack_ns=0.11812 hold_slack_ns=0.04133 die_area_um2=1.6845e+06 power_mw=17.284 timed_endpoints=22917

``lock`` was not applicable in this run, because the checkout stood in a folder with no locked limits beside it.
The top's run, started after the limits were put beside the checkout, compared them (2 of 2). On the same
checkout and build, ``signoff run signoff/swa_stream.toml -j 8 --release`` was then run again in a folder of its
own from 04:09 to 04:20 UTC and gave SIGNOFF PASS with 32 checks (frozen and levels not applicable), lock 2 of 2
among them, with the same figures.

``swa_top`` gave SIGNOFF PASS with ``--release``, 33 checks (frozen not applicable), in 44 minutes at 8 cores:
lock 2 of 2, rebuilt 8 of 8, slack 42 of 42, electrical 19 of 19, LVS 12 of 12, DRC 3 of 3 on the kit's main
rules (the configuration leaves out the extra rules and density), mutants 29 of 30 and 19 of 20, lines 99.5%
and branches 98.7%, gate-level runs 24 of 24, goals 3 of 3, levels 1 of 1 (the partition's run of the same
build), IR 0.099% (estimate) and record 17 of 17. Its one release fault, the changed sky130 reference, failed
the trace as it must and took 24 minutes of the run. Its figures equal build I's::

   bench_sustained_mbps=1188 bench_fetch_latency_cycles=7 die_area_um2=1.5066e+07 power_mw=85.914
   setup_slack_ns=0.14153 hold_slack_ns=0.070261 timed_endpoints=25094

The surviving mutants are those of build I: in the partition a block macro's write enable, the
``!entry_valid[0]`` term of ``new_prompt`` held at one and the ``slot_held`` term of ``release_held``; at the
top the ``mode == FLUSH`` term of ``busy`` and ``outstanding < PROMPT_LEAD`` held at one (control).

Own scripts
-----------

``make -k scripts`` ran beside the top's sign-off and every script passed, with build I's figures:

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
       partition pin, 1.884 ns inside a partition (slow)
   * - ``make flat-timing``
     - passes, setup +0.241 ns (func, slow), hold +0.016 ns (func, fast); shift +14.874 and +0.016 ns
   * - ``make idle-power``
     - passes, 10.1% (6.305 mW idle, standard cells, typical, 98.8% of pins annotated; estimate)
   * - ``make scan-shift``
     - passes, 10 chains in the partition (longest 400) and 48 at the top (longest 478)
   * - ``make trace``
     - passes, 15,330 cycles, 0 differing, every port equal to the sky130 reference
   * - ``make antenna-strict``
     - passes at both levels (next section)

Stricter antenna deck
---------------------

``make antenna-strict`` ran the stricter copy of the kit's deck, made at run time from the kit's
``antenna.drc``, on each level's final GDS. No gate is above 220 at either level. The partition has two gates
at 203.8 on Metal3, the input of hold cell ``hold7654`` on ``write_data[71]``. The top's GDS, which holds the
partitions, has eight gates from 200 to 220, on four nets::

   within Ant.b_Metal3 203.8 in swa_stream: hold7654 (sg13g2_dlygate4sd3_1) A=write_data[71]
   within Ant.b_Metal2 202.6 in swa_top: hold16772 (sg13g2_dlygate4sd3_1) A=u_cmd/read_q[50]
   within Ant.b_Metal2 200.6 in swa_top: u_cmd/place9694 (sg13g2_buf_2) A=blk_lba[181]
   within Ant.b_Metal4 200.4 in swa_top: u_index/word0_q[23]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=u_index/read_q[23]

A ratio from 200 to 220 may stand, so no route change was made. On build I's top GDS, which has the same
checksum, the deck gave the same markers in 21 minutes at 3 threads.

Not done
--------

The kit's extra DRC rules and density were not run at the top, as in release 1.0.1: a release over 10,000
cells leaves them out, and there is no metal fill.

CI
--

CI (``.ci/run`` with an empty HOME, ``SIGNOFF_JOBS=6``) passed on a clean clone of commit e9390ec, which adds
this record and the documents of release 1.1 to commit 0619578, in 11 minutes.
