Top route: routing over the top macros
======================================

The top was routed from the tree with the root gates at the partition pins (:doc:`top_clock_tree`), with the
views of the routed partition. Global routing had no overflow (11.4% of the resources used). Repair on the
global routes first stopped inside ``repair_timing``::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (86, 276) usage=65534 limit=3400

The route stage no longer updates the global routes incrementally during repair. It repairs on the first global
routes and then routes the whole design again.

The detailed router did not converge. After six passes 2,123 violations were left, falling by about 3% a pass,
so the run was stopped and repeated with the router held to eight passes (``DETAILED_ROUTE_END_ITER=8``), to
get a complete database for sign-off. The antenna repair after it needed a second round of eight passes, which
left 2,976 violations (shorts, metal and cut spacing on Metal4, Metal5, Via4 and TopMetal1). Every one of them
lies within the outline of the stack of three top macros, where the u_router nets cross the macros between the
Metal5 straps of the macro grid and the TopMetal1 straps::

   srcs: net:u_router/net9677 net:u_router/net9681
   bbox = (3366.1000, 1498.5800) - (3367.7400, 1513.2400) on Layer TopMetal1
   srcs: net:VSS net:u_router/net9673
   bbox = (3259.0950, 1700.0150) - (3259.1700, 1700.3050) on Layer Metal4

The partition, whose two macros stand against the core edge with no net to cross them, routed clean. Not done
yet: a routing blockage for signals over the top macros, or a place for the macros that no net crosses.

Timing of this database with extracted parasitics (nominal RC):

.. list-table::
   :header-rows: 1

   * - item
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - worst setup slack, func
     - -0.287 ns (``ahb_hrdata``)
     -
   * - setup TNS, func
     - -0.409 ns
     -
   * - worst hold slack, func
     - -0.544 ns (CQ macro inputs)
     - -0.318 ns
   * - ``clk_core`` arrival at the top's registers
     - 3.33 to 4.13 ns
     - 1.58 to 1.99 ns
   * - ``clk_core`` arrival at macros and partition pins
     - 1.72 to 4.15 ns
     - 0.88 to 2.05 ns

The setup miss is the AHB-Lite read data, which u_ahb selects behind a register and drives to the north pins
without a register at the port. The hold misses are the CQ macro's inputs, whose hold time grows with sharp
slews, as in the partition, where a hold margin of 0.1 ns cleared them. The top's margin is now 0.1 ns as well,
which has not been run yet.

The sign-off run of this database passed lock, size, design, equivalence, placement, grid, parasitics, corners,
power, static IR drop, constrained, exceptions, sdc and macros. It failed slack (the two misses above, -0.322
ns and -0.483 ns with its own extraction), clocks (27 clock pins over 150 ps of slew at typical, the enable
registers beside the root gates among them), electrical (slew and capacitance on u_router nets after the last
global route), routing and antenna (the unfinished route), crossings (the scan inputs of the capture-domain
chains, since listed), structure (tied and unread ports in the RTL), rtl, because the top had been
synthesized before the top RTL was mended, and LVS (3 shorts from the unfinished route, VDD to VSS through
signal wires among them). The bench's fetch run failed on the RTL too, which stopped bench,
coverage, mutants and gate-level simulation.

The DRC deck had not finished when this record was written.
