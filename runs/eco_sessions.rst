Builds V and W: the top ECO in sessions of its own
==================================================

Runs of the top's ECO stage from one routed top had parted from the second round on (builds N, O, Q and R,
run record *Builds O to S: make signoff from a clean checkout of main, and the top ECO after it*). Every round
ran in one OpenROAD session, and the first line to differ was always in a later round, after the incremental
global route that the round starts from the guides stored by the round before it. The first round, which
starts from a database read in, gave the same log and database in every run. Commit f9432b2 therefore runs
each round after the first, and the writing of the result, in a session of its own on the database written by
the round before it, with the first round's input shift passed on to 1 ps.

Builds V and W are two runs of the stage from build U's routed top (``final.odb``, its two SPEF files and its
route report, with build K's partition views), each in a folder of its own at 8 threads, side by side, started
at 14:48 UTC on 2026-12-28. They were not started by make.

What failed first
-----------------

Both first rounds wrote the same database (SHA-256 ``0d8d1038…``) after 22 minutes. The session of the second
round then failed to start, because Tcl's ``exec`` takes ``2>@1`` only as its last word::

   Error: eco.tcl, 861 must specify "2>@1" as last word in command

With the output piped by ``|&``, the second round's session stopped on its first hold delay cell::

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

``insert_buffer`` legalises a new cell on the detailed placer's grid, which a session builds only in a detailed
placement. In the single session the first round's placement had built it. Commit 016b854 runs a detailed
placement with every placed cell locked before a later round changes anything. On round 1's database it moved
no cell (total displacement 0.0 um). After each fix, rounds 2 to 5 and the result were run from the first round's
database by a shell script that starts each session with the same command and environment as the stage
(input shift 0.012 ns, as the first round logged it).

Result
------

Both runs wrote the same database after every round, and the same result:

.. list-table::
   :header-rows: 1

   * - database
     - build V
     - build W
   * - round 1
     - ``0d8d1038…``
     - ``0d8d1038…``
   * - round 2
     - ``1707b0ed…``
     - ``1707b0ed…``
   * - round 3
     - ``5152e04a…``
     - ``5152e04a…``
   * - round 4
     - ``3b3b44de…``
     - ``3b3b44de…``
   * - ``eco.odb``, ``eco.def``, ``eco.v``
     - ``957990c5…``, ``f09600fa…``, ``a296e981…``
     - the same

The rounds logged::

   eco: 1303 cells new, resized or moved, 2114 nets routed again
   eco: 50 cells new, resized or moved, 99 nets routed again
   eco: after round 2, setup -0.590 ns
   eco: 8 cells new, resized or moved, 16 nets routed again
   eco: after round 3, setup -0.026 ns
   eco: 0 cells new, resized or moved, 0 nets routed again
   eco: after round 4, setup -0.026 ns
   eco: 0 cells new, resized or moved, 0 nets routed again
   eco: after the last round, setup -0.014 ns
   9_eco: cells 503818, utilization 50.9%, WNS -0.014 ns, TNS -0.026 ns, worst hold 0.031 ns

The worst paths on the ECO's own extraction run from ``ahb_hsize[0]`` to ``u_ahb/read_select[10]`` (-0.014 ns),
``read_select[11]`` (-0.011 ns) and ``read_select[1]``, as in build U. Rounds 2 to 5 and the result took 22
minutes. Rounds 4 and 5 changed no cell, because repair found nothing under its margins on paths that still
missed by 0.026 ns, so they cost about 9 minutes for nothing. That was left as it is.

The partition's ECO, which runs one round in one session, was run with the new stage from build U's routed
partition (8 threads). Its ``eco.odb``, ``eco.def``, ``eco.v`` and report equal build K's byte for byte.

What was not run
----------------

The stage was not run end to end by make in one piece after the two fixes: the first round of the fixed stage
is the code that ran, and the sessions after it were started by the script. Build V's GDS and hand-off views
were written from its result with the flow's own commands, and the sign-off command ran on it with ``--only
slack,electrical``, which passed (slack 42 of 42)::

   figures: period_ns=9.7 setup_slack_ns=0.090868 hold_slack_ns=0.057031

No other check of the sign-off command and none of the own scripts ran on build V, so it is not signed off. A clean ``make
signoff --release`` of main, which would show whether the whole flow repeats, has not been run.
