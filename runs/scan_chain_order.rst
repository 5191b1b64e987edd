Scan chain order by clock branch
================================

A scan hop is a register's output wired straight to the next register's scan input, and its hold slack is
the clock-to-output delay less the difference in clock arrival between the two registers. When the two sit
on clock branches of different insertion delay, hold repair puts a delay cell on the hop. The hold cells of
the ECO databases of commit 303402f were sorted by what their outputs reach:

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - scan inputs only
     - functional inputs only
     - both
   * - swa_top
     - 2,952
     - 1,758
     - 1,125
     - 69
   * - swa_stream (hold margin 0.05 ns, commit 412cdb9)
     - 335
     - 19
     - 269
     - 47

Ordering each chain by branch (the net on the registers' clock pins before the tree) was tried on the
partition's placed database. The stitch stage orders each half strip by branch, and within tiles of a few
row bands in the second variant. Length is the sum of the Manhattan distances of all hops:

.. list-table::
   :header-rows: 1

   * - chain order
     - hops across branches
     - chain length (mm)
   * - serpentine (the flow)
     - 2,568 of 3,772
     - 64.4
   * - by branch over each half strip
     - 318
     - 235.0
   * - by branch within tiles of 8 bands
     - 863
     - 167.8
   * - by branch within tiles of 4 bands
     - 1,350
     - 125.0
   * - by branch within tiles of 2 bands
     - 1,812
     - 98.7

The registers of different branches are interleaved by placement, so grouping them makes the chains 1.5 to
3.6 times as long, and every hop wire switches with its register's output in functional mode. The order was
left as it was. The partition's hop cells are few once the hold margin is 0.05 ns, and most of the top's came
from its margins (0.1 ns at the tree stage and 0.15 ns on hops in the ECO) against a hop's own slack of about
0.1 ns, not from branch differences. Both margins were lowered instead (commit f3e098e, in
``flow/swa_top/setup.tcl`` and ``flow/swa_top/eco.tcl``). A lockup latch at each branch change was not tried.
