Builds L to N: useful skew at the AHB-Lite front end
====================================================

Build K (run record *Build K: the held capture reset*) left the top 0.163 ns short of setup at sign-off and
0.328 ns short in flat timing, on the AHB-Lite address-phase paths from ``ahb_hsize`` and ``ahb_haddr`` into
``u_ahb/read_select``. Builds L, M and N redo only the top's ECO stage and what follows it on build K's routed
top (the stages before it are unchanged by content), each with a version of a useful-skew step added to the
ECO's clock balance (``flow/swa_top/eco_clock.tcl``; document *Back end*, section ECO). All ran with
``NUM_THREADS=8``; the partition is build K's.

Cause
-----

Read on build K's sign-off database with the sign-off constraints and parasitics:

.. list-table::
   :header-rows: 1

   * - paths at slow (setup) and fast (hold)
     - build K
   * - setup into ``read_select`` and ``file_term[0]`` from ``ahb_hsize[0]``
     - -0.163 ns worst, five endpoints under 0, 24 under 0.3 ns; no other endpoint under 0.32 ns
   * - their clock arrival (late, slow)
     - 3.80 to 4.03 ns, against 4.005 ns at the register that the input budget counts from
   * - setup of the paths that they launch (into ``read_word``)
     - +1.21 ns worst
   * - hold at fast into the same registers
     - +0.106 ns worst (``read_select[12]``, ``[14]``, ``[32]``), +0.30 to +0.35 ns at the five that miss setup

So the registers that miss setup have about a nanosecond to give on their output side and 0.3 ns of hold at
fast, and clocking them later moves the miss to where there is room. Their hold is set by short paths from
``ahb_haddr[2]`` through the index compare, and their setup by the 12-cell decode from ``ahb_hsize``.

Build L: one pass
-----------------

The first version delayed each such register once, by the table of delay-cell delays, bounded by the slack of
its launched paths less 0.3 ns, by its hold at fast less 0.12 ns over 0.45, and by the latest register's
arrival. It put chains on 36 registers (30 of them ``read_select`` and ``file_term[0]``, delays of 0.12 to 0.67 ns
by the table). Results on the ECO's database:

- sign-off, ``--only timing``: setup +0.137 ns (``ahb_hsize[0]`` to ``read_select[17]``), hold +0.077 ns, but
  ``clocks`` failed: ``port_skew/func/slow_1p08V_125C/clk_core: 0.52095 ns (at most 0.5),
  u_ahb/file_term[0]$_DFF_PN0_/CLK at 4.337, mean 3.816``;
- own scripts: flat timing setup +0.201 ns and hold +0.012 ns; skew failed at slow, 0.748 ns (limit 0.7), with
  ``file_term[0]`` the latest register.

The ECO had read the chains on nets that had no global route yet and therefore no parasitics, and
``file_term[0]``'s chain came out 0.13 ns later at sign-off than the ECO had read it. Sign-off also holds the
registers on port paths within 0.5 ns of the mean, which the first version did not bound.

Build M: two passes on routed estimates, port window
----------------------------------------------------

The step then routed the new nets globally before each of two passes, and bounded each register's clock at
0.4 ns after the top's mean arrival (``useful_skew_port_window`` in ``flow/swa_top/eco.tcl``). Pass 1 put
chains on 36 registers and pass 2 added a buf_8 to 17 of them.

- sign-off, ``--only timing``: setup +0.186 ns (``ahb_haddr[5]`` to ``read_select[11]``), hold +0.077 ns, and
  ``clocks`` failed again: ``port_skew/func/slow_1p08V_125C/clk_core: 0.51045 ns (at most 0.5),
  u_ahb/file_term[0]$_DFF_PN0_/CLK at 4.323, mean 3.813``;
- own scripts: flat timing setup +0.226 ns, hold +0.012 ns; skew failed at slow, 0.736 ns, with
  ``file_term[0]`` at 4.350 ns the latest register, and ``read_select[9]`` (4.317 ns) and ``read_select[4]``
  (4.311 ns) also later than build K's latest, ``u_cpl/db_head[2]`` at 4.308 ns. The earliest stayed at
  3.614 ns.

Pass 2 had read ``file_term[0]`` at 4.279 ns (late, 4.075 ns nominal), and sign-off's clock path puts it at
4.22 ns before pass 2's buf_8: the ECO read the chain of pass 1 (a dlygate4sd2_1 and a buf_8) 0.12 ns shorter
than sign-off did, even with the nets routed globally, and ``read_select[9]`` and ``read_select[10]`` by as
much. Sign-off's path, early at slow::

      0.29   13.22 ^ clkfar13140/X (sg13g2_buf_4)
      0.35   13.57 ^ clkbalance16803/X (sg13g2_dlygate4sd2_1)
      0.14   13.71 ^ clkbalance16802/X (sg13g2_buf_8)
      0.10   13.81 ^ clkbalance16858/X (sg13g2_buf_8)
      0.00   13.81 ^ u_ahb/file_term[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

Build N: allowance for the chains
---------------------------------

Both upper bounds of a chain's arrival, the port window and the latest register, now keep 0.15 ns below them
(``useful_skew_chain_allowance``). Pass 1 put chains on the same 36 registers and pass 2 added a buf_8 to 9 of
them. The flow's own report after the ECO read ``WNS -0.039 ns, TNS -0.105 ns, worst hold 0.047 ns`` on its
extraction.

- sign-off, ``--only timing``: every group passes, setup +0.066 ns (``ahb_hsize[0]`` to ``read_select[11]``,
  then ``file_term[0]`` +0.080, ``read_select[1]`` and ``[5]`` +0.096), hold +0.077 ns, clocks 10 of 10, port
  skew 0.451 ns (at most 0.5), clock skew 0.684 ns;
- own scripts: flat timing passes, setup +0.132 ns at slow and hold +0.012 ns at fast; skew passes, 0.686 ns at
  slow (earliest ``u_ahb/file_view[759]``, latest ``u_cpl/head[1]``) and 0.302 ns at fast; insertion 4.293 ns
  at the top's registers, 2.310 ns to a partition pin, 1.794 ns inside a partition, at slow.

.. list-table::
   :header-rows: 1

   * - build
     - setup (sign-off)
     - hold (sign-off)
     - port skew
     - flat setup
     - own skew at slow
   * - K, no useful skew
     - -0.163 ns
     - +0.087 ns
     - passed
     - -0.328 ns
     - 0.695 ns
   * - L, one pass
     - +0.137 ns
     - +0.077 ns
     - 0.521 ns, fails
     - +0.201 ns
     - 0.748 ns, fails
   * - M, two passes, port window
     - +0.186 ns
     - +0.077 ns
     - 0.510 ns, fails
     - +0.226 ns
     - 0.736 ns, fails
   * - N, chain allowance
     - +0.066 ns
     - +0.077 ns
     - 0.451 ns
     - +0.132 ns
     - 0.686 ns

Build N's routed top is ``runs/build_n_swa_top_route.png`` (``make LEVEL=swa_top layout-picture``).

Sign-off of build N
-------------------

With ``handoff/`` holding the views that ``make handoff`` wrote from build N (``make handoff-update``), the
sign-off command ran on both levels without ``--release`` at 15:09 UTC (partition) and 15:36 UTC (top), with
``signoff/pending`` holding only the row for CI's early run. The top's first run had started before the
partition's ended, so ``levels`` found no judged partition GDS and ``record`` read 18.4 mW of power without the
partitions; it was run again after the partition's run.

``swa_stream`` (build K's layout): SIGNOFF PASS, 32 checks, ``rebuilt`` 7 of 7, record 15 of 15, setup
+0.081 ns, hold +0.042 ns, mutants 28 of 30 and 19 of 20 (build J's three survivors), lines 99.2% and branches
99.1%, gate-level runs 24 of 24, LVS 10 of 10, DRC 3 of 3 on the main rules, IR 0.042% (estimate), power
17.10 mW.

``swa_top``: SIGNOFF PASS, 32 checks, ``rebuilt`` 8 of 8, ``levels`` 1 of 1, record 17 of 17::

   figures: bench_sustained_mbps=1188 bench_fetch_latency_cycles=7 synth_cells=14624 die_area_um2=1.5066e+07
   cell_area_um2=4.8834e+05 wire_length_um=5.2983e+06 power_mw=86.823 period_ns=9.7 setup_slack_ns=0.066247
   hold_slack_ns=0.077482 timed_endpoints=25092 exceptions=19 excepted_endpoints=192 max_delays_ns=49.7

Electrical 19 of 19, clocks 10 of 10, LVS 12 of 12, DRC 3 of 3 on the main rules, routing 6 of 6, gate-level
runs 24 of 24, mutants 29 of 30 and 19 of 20 (survivors: the ``mode == FLUSH`` term of ``busy`` and
``outstanding < PROMPT_LEAD``, as in build J), lines 99.5% and branches 98.7%, IR 0.131% (estimate).

Own scripts (``make scripts`` on build N): cell count passes (80,219 placed, +4.2%; 27,500 cells at the top
after the ECO), four-state passes on the RTL and the final netlists (1,161 cycles), skew and flat timing pass
as above, idle power is 12.3% of the sustained workload's (7.728 mW against 63.064 mW, typical; estimate; the
chains and clock cells of the ECO raise the idle clock power from build K's 7.225 mW), scan shift passes
through 10 and 48 chains (longest 478), and the trace against the sky130 reference covers 15,330 cycles with
every port equal. The stricter antenna deck passes at both levels with no gate above 220: none from 200 up in
the partition, and at the top 12 markers from 200 to 220 on four nets, the highest 211.0 on Metal4 at the SQ
macro's ``A_MEN`` (as in build K), then 200.6 at the input buffer of ``ahb_hready``, 200.3 at ``wire3557`` on
``ahb_hwdata[17]`` and 200.1 on Metal5 at ``u_index/_3182_``. The scripts ended at 16:07 UTC.

What was not run
----------------

No ``make signoff`` with ``--release`` from a clean checkout of main has been run, so the layouts of main are
not released, and the ``--release`` bars (the planted faults among them) were not applied to build N.
