Top placement: AHB-Lite read path
=================================

With the complete top RTL (three top macros, 3,767 flops, 12,946 cells at synthesis) the top places at 50.3% with one setup path group
below zero, the AHB-Lite read data register behind the address decode::

   Startpoint: ahb_haddr[4] (input port clocked by clk_core)
   Endpoint: u_ahb/hrdata[5]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
      5.300    5.300 ^ input external delay
      ...
      0.298    9.031 ^ u_ahb/_2052_/Y (sg13g2_nor3_2)
                                       -0.156   slack (VIOLATED)

The specification leaves 4.1 ns inside for AHB-Lite inputs. u_ahb decodes ``ahb_haddr`` and selects the read
data in the address phase, through eight levels of logic, and registers it at the end of that phase. The path
needed 1.0 ns more in the first top run, when u_ahb was placed 1.3 mm from its pins. With the AHB-Lite pins
over the east strip and ``rst_core_n`` among them, the placer keeps u_ahb closer and the miss fell to 0.16 ns,
within the 5% of the period that placement may miss by before the clock tree and repair. A register on the
address phase inside u_ahb, with the decode in the data phase, would remove the path altogether, and is a
change to the RTL.

.. list-table::
   :header-rows: 1

   * - top run
     - placed cells
     - WNS
     - TNS
     - worst hold, ideal clocks
   * - RTL with the index buffer only, rst_core_n in the channel
     - 10,201
     - -0.899 ns
     - -48.75 ns
     - -0.034 ns
   * - complete RTL, rst_core_n with the AHB-Lite pins
     - 17,587
     - -0.156 ns
     - -1.88 ns
     - -0.401 ns

Hold is reported with ideal clocks and is left to the clock-tree stage. The worst hold paths at both levels are
the SRAM data and address inputs, whose hold time is 0.80 ns at the slow corner.
