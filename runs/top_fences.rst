Top placement: fences for u_ahb and u_clkctl
============================================

The plan places u_ahb in the north of the east strip, below its pins, and u_clkctl with the root gates at
the centre of the middle region. Without any constraint the placer put u_ahb near the configuration pins of
the partitions, about 1.3 mm from the AHB-Lite pins. Both units were then held by exclusive fences (a
region and a group each) to test whether the plan's places can be forced.

* With timing-driven global placement, the resizer stopped on a fenced cell::

     [CRITICAL RSZ-2008] buffering pin u_ahb/_1248_/Y: wire step options empty

* Placed for wire length only, detailed placement failed on 122 port buffers, which join no group and found
  no row near their pins inside the AHB fence (DPL-0036). With the fence kept 40 um off the die edges, one
  buffer remained, that of ``rst_core_n``, whose pin then sat in the channel between the north partitions,
  which has no rows. The pin moved to the AHB-Lite pins over the east strip, where the fabric's reset belongs.
* The fenced run then placed, but missed by 3.4 ns. u_ahb holds ``ahb_hreadyout`` low while the internal
  core reset is asserted, so the synchronized reset from u_clkctl at the centre is data for u_ahb, and the
  fences set 2.5 mm between them.

.. list-table::
   :header-rows: 1

   * - top run (RTL with the index buffer only)
     - WNS
     - TNS
   * - no fences
     - -0.899 ns
     - -48.75 ns
   * - fences, placed for wire length
     - -3.378 ns
     - -173.96 ns

The fences were removed. u_clkctl and the root gates are left to the clock-tree stage, which places the
gates and their enable registers together. The move of ``rst_core_n`` was kept.
