SRAM Liberty: load limit of A_DOUT
==================================

Placement of the partition stopped in ``repair_design``::

   [ERROR RSZ-0169] Max cap for driver u_mem1/u_macro/A_DOUT[9] of type RM_IHPSG13_1P_1024x64_c2_bm_bist
   is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The Liberty files of the SRAM macros in the flow scripts' platform give ``max_capacitance : "6.4e-14"`` on
``A_DOUT`` in a library whose unit is 1 pF, which is a limit of 64 zF. The same files in the PDK
(``libs.ref/sg13g2_sram/lib``) give ``0.064``, which matches the 0.064 pF end of the delay tables. The flow and
the synthesis script now read the macros' Liberty from the PDK for every corner, and placement runs through.

Not checked: whether sign-off reads the platform's or the PDK's copy for the kit macros.
