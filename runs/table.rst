Runs
====

Setup is at the slow corner (slow_1p08V_125C) after placement, with ideal clocks, 0.3 ns uncertainty and 5%
derates. Hold is at both corners with ideal clocks. Overflow is that of global placement at its end. No run
has been routed yet, so no DRC count exists. Area is the design area (cells, macros and partitions).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - swa_stream, reset budget 7.76 ns (:doc:`stream_reset_budget`)
     - placement
     - -0.299
     - -351.98
     - -0.455
     - 0.10
     - not routed
     - 865,481
   * - swa_stream, Metal5 over the core (:doc:`stream_grid_metal5`)
     - grid, failed
     -
     -
     -
     -
     -
     -
   * - swa_stream, platform SRAM Liberty (:doc:`macro_load_limit`)
     - placement, failed
     -
     -
     -
     -
     -
     -
   * - swa_stream, reset budget 4.85 ns
     - placement
     - 0.000 (worst +0.324)
     - 0.000
     - -0.372
     - 0.0995
     - not routed
     - 862,999
   * - swa_stream, CI through global placement
     - global placement
     - 0.000
     - 0.000
     - -0.370
     - 0.0995
     - not routed
     -
   * - swa_top, index buffer only (:doc:`top_place`)
     - placement
     - -0.899
     - -48.75
     - -0.034
     -
     - not routed
     -
   * - swa_top, fences (:doc:`top_fences`)
     - placement
     - -3.378
     - -173.96
     - 0.000
     -
     - not routed
     -
   * - swa_top, complete RTL (:doc:`top_place`)
     - placement
     - -0.156
     - -1.88
     - -0.401
     - 0.0987
     - not routed
     - 7,407,925
