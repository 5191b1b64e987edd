Partition grid: Metal5 straps over the core
===========================================

The first grid of ``swa_stream`` had Metal1 rails, upright TopMetal1 straps and level Metal5 straps over the
whole core, with ``add_pdn_connect`` from Metal1 to TopMetal1 and from Metal5 to TopMetal1, and a macro grid
for the two 1024x64 macros. pdngen crashed after ``Inserting grid: core`` with a segmentation fault. Without
the macro grid it ran for 31 minutes at 6.2 GB and was stopped.

With the level Metal5 straps left out of the core grid, pdngen finished in under a second and
``check_power_grid`` reported every shape of VDD and VSS connected. Metal5 now carries straps only over the
macros, at a 16.8 um pitch, where they cross the macros' Metal4 supply pins and join the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal1, Metal5 and TopMetal1 in the core, Metal5 over the macros
     - segmentation fault in pdngen
   * - Metal1, Metal5 and TopMetal1 in the core, no macro grid
     - stopped after 31 minutes, 6.2 GB
   * - Metal1 and TopMetal1 in the core, Metal5 over the macros
     - 0.4 s, VDD and VSS connected

Not checked yet: static IR drop of this grid, which needs the routed partition and its power.
