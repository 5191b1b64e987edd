Partition placement: core reset budget
======================================

The first placement of ``swa_stream`` with the real RTL missed setup on the recovery checks of the core
reset only. Every other path met its budget with ideal clocks.

::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_retbuf/entry_issued[7]$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
                                       -0.299   slack (VIOLATED)

``rst_core_n`` had been given the budget of a registered port, an input delay of 7.76 ns, which leaves
1.94 ns for a net that reaches about 3,000 registers across a 1.8 mm core. The reset is not registered at the
pin, as the specification excepts clocks, resets and test controls from that rule, so the 20% share does not
apply to it. The partition now takes half the period for the reset tree (input delay 4.85 ns), the top keeps
40% from its reset synchronizer in u_clkctl, and 10% stays in reserve. The same figure stands in the
partition's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - run
     - reset input delay
     - WNS
     - TNS
     - worst reset recovery slack
   * - before
     - 7.76 ns
     - -0.299 ns
     - -351.98 ns
     - -0.299 ns
   * - after
     - 4.85 ns
     - 0.000 ns
     - 0.000 ns
     - +0.324 ns

Not checked: the top's side of the budget, which needs the top's clock tree and its own reset buffering.
