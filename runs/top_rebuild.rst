Rebuild of both levels, flat inputs and a trial of smaller free-branch buffers
==============================================================================

Both levels were built again from an empty build folder at commit f2493c1, the partition with ``make -j4
LEVEL=swa_stream gds final-report eco-report abstract`` and the top with ``make -j3 LEVEL=swa_top gds
final-report eco-report``, 8 threads each. The partition came out as before: 15,145 placed cells, 18,835
after the ECO, and its sign-off run gave the same figures (setup +0.072 ns, hold +0.034 ns, 14.254 mW). The
top's ECO ran with the change to its inputs below, so its result is not comparable cell for cell with the
build of commit 5e2f259 (27,922 cells after the ECO against 27,906). Its clock skew over both levels moved
from 0.634 ns to 0.751 ns, and this run does not tell whether the input change or the rebuild before the ECO
moved it.

Two races under make -j
-----------------------

The first top build stopped at once::

   make: *** No rule to make target 'build/swa_stream/final.gds', needed by 'build/swa_top/final.gds.sha'.  Stop.
   mv: cannot stat 'build/swa_stream/3_floorplan.sha.new': No such file or directory

The top had started two makes of the partition at the same time, one for its views and one for its final
report. Both wrote the floorplan's stamp, one of them read a half-written file and rebuilt the floorplan. The
top now builds the partition's views, final report and GDS in one make. The rebuilt floorplan was identical,
so nothing after it was built again.

In a trial build the fast report of mode func read the SPEF that the fast report of mode shift was writing::

   [ERROR STA-1670] build/s10/top_clk/final_fast_1p32V_m40C.spef line 1, syntax error

Each report session now writes its own SPEF and renames it into place, and so does each session that writes
the partition's timing views.

Flat inputs
-----------

Flat timing had failed at commit 5e2f259 on three AHB input paths (-0.032 ns at slow), because it counts the
input budgets from the register nearest the mean arrival over both levels' registers, which is later than
the mean of the top's own registers. The top's ECO now repairs timing with the inputs timed against
``clk_core`` counted from the later mean::

   eco: mean clk_core arrival 3.802 ns at the top's registers, 3.951 ns over both levels, inputs 0.150 ns later

.. list-table::
   :header-rows: 1

   * - figure
     - commit 5e2f259, earlier build
     - commit 303402f, this build
   * - flat setup, func, slow
     - -0.032 ns (3 endpoints)
     - +0.077 ns
   * - flat hold, func, fast
     - +0.025 ns
     - +0.029 ns
   * - core skew over both levels, slow
     - 0.634 ns
     - 0.751 ns (limit 0.7)
   * - idle power against the sustained workload
     - 16.7% (11.928 against 71.338 mW)
     - 16.7% (11.922 against 71.342 mW)
   * - placed cells after the ECO, all levels
     - 103,246
     - 103,262

The skew script reads the earliest registers in u_router (``cpl_keep`` at 3.391 ns) and the latest in u_cmd
(``tail`` at 4.142 ns), both without derates on the nominal extraction. The ECO balances to 0.6 ns below the
latest register with derates on the extraction scaled as sign-off scales it, and in this build the two views
differ by more than the 0.1 ns that the window leaves. Not changed in this run.

Where the idle power goes
-------------------------

``report_power`` by instance on the ECO netlists, with the idle activity of ``make idle-power`` at typical,
put 5.01 mW of the idle standard-cell power in the 202 buf_16 of the top's free branches, 0.72 mW in its 65
buf_8, and 2.10 mW in the clock buffers of the four partitions' camera trees. Registers on running clocks
took 1.59 mW in u_router, 0.79 mW in u_ahb, 0.27 mW in u_clkctl and 0.80 mW in the partitions. The tree
builder uses buf_16 for every level of the top's tree, leaves included, and a leaf drives at most eight clock
pins. The kit's Liberty gives buf_16 about 0.15 pJ of internal energy a cycle against 0.037 pJ for buf_4,
with 17 fF of input capacitance against 3.7 fF.

Trial: smallest buffer on the free branches
-------------------------------------------

In a trial of the top's clock step, every buffer above the root gates took the smallest of buf_4, buf_8 and
buf_16 that kept the slew at its loads within 0.12 ns at slow, from the leaves up, before the balance::

   clock: 196 buffers on the free branches sized to 189 sg13g2_buf_4, 3 sg13g2_buf_8, 4 sg13g2_buf_16

The top's registers then arrived 0.33 ns later at the tree stage (3.604 to 3.844 ns against 3.284 to 3.510 ns,
derated), still within the insertion limit. Routed, the design reached -0.453 ns of setup before the ECO
(-0.494 ns without the change). From the library figures above the change saves about 2.6 mW in idle, which
would bring idle to about 13.5% of the sustained workload's. This is an estimate, not a measurement, since the
trial did not reach a clean ECO database.

The trial's ECO stopped on a short that its first round left::

   violation type: Short
       srcs: net:VSS net:u_index/mem_wdata\[13\]
       bbox = (3012.3800, 1889.2000) - (3012.5800, 1890.8000) on Layer Metal5

The net runs to a data pin of the index macro, which lies on the macro's north edge, 1.5 um beyond a Metal5
strap of the macro grid. Sending the net through the global router again and routing it once more, three
times over, gave 1, then 2, then 3 such shorts at new places along the strap, also with the signal layers set
to Metal2 to Metal4 in the session. The trial was stopped there, and neither the clock change nor the reroute
was kept. The build that the sign-off command judged is the one of commit 303402f, with the builder's buf_16.
The ECO's lookup of nets with router violations was found to drop every name with an escaped bracket
(``findNet`` returns NULL for ``u_index/mem_wdata[13]``), and it now tries the name as written first.

Sign-off of the top
-------------------

The full run with ``--record`` on this build ended after 112 minutes, most of them in the deck's latch-up part::

   PASS  drc          3 of 4 items passed, 6480 s
           fail pending/*: nothing fails under the pending row swa_top:drc: remove the row
   SIGNOFF FAIL swa_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The M3.d marker of the earlier partial run is still in the deck's report (a Metal3 wire end of u_stream0
beside its ``cam_data[5]`` pin, whose via cells the command leaves out of its cut-down copy of the partition),
but it lies inside the partition, which passed its own DRC, and the command counts 0 violations. The pending
row was removed, and the run was repeated at commit b6605e5 with the bench's new run ``pause``::

   PASS  slack        42 of 42 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  lvs          12 of 12 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 6686 s
   SIGNOFF PASS swa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.390 ns at slow and hold +0.114 ns at fast, the worst static IR drop 0.058%, the standard-cell and
macro power of the workload 79.7 mW. Mutants are caught 30 of 30 and 20 of 20 control, and coverage is 99.8% of
lines and 98.9% of branches.
