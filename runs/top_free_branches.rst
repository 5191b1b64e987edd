Smaller free-branch buffers and the top's clock balance
=======================================================

The top's idle power was 16.7% of the sustained workload's at commit 303402f, and 5.0 mW of the idle 11.9 mW
was in the 202 buf_16 that the tree builder put on the free branches. Commit fe16c0b sizes every buffer on the
free branches to the smallest of buf_4, buf_8 and buf_16 that keeps 0.12 ns of slew at its loads, leaves first::

   clock: 196 buffers on the free branches sized to 189 sg13g2_buf_4, 3 sg13g2_buf_8, 4 sg13g2_buf_16

The partition was not rebuilt. Both builds below started from the databases of commit 303402f up to scan
stitching, with 8 threads.

First build: idle passes, skew does not
---------------------------------------

The first build had the new clock stage, the ECO's new undo of delay cells and its new threshold for register
groups, but held partition pins to 2.55 ns in the ECO's derated view and did not yet close Metal5 channels. The tree came out 0.33 ns later at the
top's registers (mean 3.739 ns against 3.405 ns after the clock stage), and the idle power passed::

   sustained standard cells 69.168 mW (sequential 30.630, combinational 13.187, clock 25.352), macros 31.308 mW
   FIGURE idle_power_pct 14.6

The skew script read 0.799 ns at slow. The top's registers spread from 3.886 to 4.341 ns, but the partition
pins stayed at 2.220 to 2.313 ns, so the earliest partition registers arrived from 3.542 ns::

   corner             top max   pin max  part max insertion  earliest      skew
   slow_1p08V_125C      4.341     2.313     1.730     4.341     3.542     0.799

The ECO's derated view reads partition pins about 9% later than the skew script does (2.513 against 2.293 ns
for u_stream0 in the build of 303402f), so a limit of 2.55 ns left them less than the 0.1 ns that a delay
needs. Commit fe16c0b sets the limit to 2.65 ns in that view, about 2.42 ns on the nominal extraction and
under the top's insertion limit of 2.5 ns.

The same build's ECO ended with eight shorts to VSS on Metal5, all on one net::

   violation type: Short
           srcs: net:VSS net:u_index/mem_wdata\[13\]
           bbox = (3036.2200, 1889.2000) - (3036.4200, 1890.8000) on Layer Metal5

The net runs from its mux west of u_index's macro along the macro's pin edge to ``A_DIN[13]`` at x = 3064.5 um.
After its driver was sized up and the net routed again, the router left Metal5 pieces across the macro grid's
last strap. Over the macro Metal2 to Metal4 and TopMetal1 are obstructed except in a band of 2 um along the pin
edge, so a Metal5 wire in the channel beyond that strap cannot leave it upward or downward. The routed database
before the ECO had no wire in that channel near the short. A Metal5 obstruction 80 um wide over the channel,
then a reroute of the net, gave 0 violations in a trial on this build's ECO database, and commit fe16c0b makes
the ECO do the same for any short of that kind that its last round leaves.

Second build, commit fe16c0b
----------------------------

With the pin limit at 2.65 ns the ECO delayed the partition pins, which the skew script read at 2.324 to
2.405 ns, and skew came to 0.708 ns at slow, still over the limit by 0.008 ns::

   corner             top max   pin max  part max insertion  earliest      skew
   slow_1p08V_125C      4.354     2.405     1.730     4.354     3.646     0.708
   fast_1p32V_m40C      2.164     1.179     0.773     2.164     1.677     0.487

The latest registers are again u_cmd's ``tail`` (4.354 ns), behind a clock gate inside u_cmd whose branch runs
0.2 to 0.3 pF of wire at each of its first two buffers. No tree-stage delay cell lay on their path for the ECO
to undo (``3 delay buffers on the latest clock paths sized to buf_8, 0 taken out``).

The ECO ended with 12 routing violations, all shorts to VSS on the same net and strap, although the channel
was closed::

   eco: 7 Metal5 channels closed over SRAMs, 1 nets routed again
   9_eco: 12 routing violations

The shorts stayed through all 13 detailed routes of the ECO (four in the first round, five in the second and
three in the third, most of them for antenna repair, with 4, 9 and 12 violations at the ends of the rounds,
then one after the channel was closed), and each of them ran all its passes, so the ECO took about 110 minutes instead of 35 to 45. The shorts are
Metal5 pieces 0.2 um wide across the full width of the strap (1889.2 to 1890.8 um) beside the pin edge, where
the 2 um band left open on Metal2 to Metal4 overlaps the strap by 0.46 um. A likely cause, not checked, is a
via from that band up to Metal5 landing on the strap, which closing the channel beyond it does not prevent.
Not tried: keeping the last strap of each macro grid clear of the pin band, which changes the grid stage and
needs a rebuild from the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 303402f
     - fe16c0b, pin limit 2.55 ns
     - fe16c0b
   * - idle power against the sustained workload
     - 16.7% (11.922 against 71.342 mW)
     - 14.6% (10.092 against 69.168 mW)
     - 14.6% (10.084 against 69.169 mW)
   * - core skew over both levels, slow
     - 0.751 ns
     - 0.799 ns
     - 0.708 ns
   * - insertion delay, slow
     - 4.142 ns
     - 4.341 ns
     - 4.354 ns
   * - flat setup (slow) and hold (fast), func
     - +0.077 and +0.029 ns
     - +0.464 and +0.014 ns
     - +0.165 and +0.038 ns
   * - ECO's own report, setup and hold
     - 0.000 and +0.114 ns (sign-off)
     - 0.000 and +0.077 ns
     - 0.000 and +0.085 ns
   * - routing violations after the ECO
     - 0
     - 8 (0 after the channel trial)
     - 12

Neither build was given to the sign-off command, since both have shorts. Commit ce7ed35 returns the flow to
that of commit 303402f, whose build passes every sign-off check.
