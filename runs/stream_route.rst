Partition route: hold at the macro inputs
=========================================

The partition at RETBUF_DEPTH 9 (3,742 flops, ten chains) was taken from placement through the clock tree,
routing and GDS with the new stages. Global routing had no overflow (20.9% of the resources used), and the
detailed router ended with no violation after two rounds of antenna repair. Three faults came up on the way.

The first tree left four branch buffers with 16 loads against the kit's fanout limit of 8::

   clkbuf_1_0_0_u_retbuf/_2055_/X            8     16     -8 (VIOLATED)
   clkbuf_1_0_0_u_segment/_1007_/X           8     16     -8 (VIOLATED)

Each such buffer now gets a twin that takes half of its loads. The same report showed slew misses on the
macros' BIST and mask inputs (1.10 ns against 0.38 ns), which one tie cell of each module loaded 144 times.
Every tie load now gets its own tie cell (``repair_tie_fanout``).

Once the chains were stitched, the capture-domain chains' scan inputs became startpoints in mode func. They are
timed against ``clk_core``, whose latency the input delay counts, while the bound on the crossing into
``clk_cam`` ignores latency::

   Startpoint: scan_in[0] (input port clocked by clk_core)
   Endpoint: u_cap/fifo_word[1]$_DFF_PN0_
                                    -0.349   slack (VIOLATED)

A bound from the scan inputs into ``clk_cam`` that counts latency replaced it in the functional SDC of both
levels.

The first final report read the extraction without a SPEF and timed every wire as zero capacitance, which
showed hold misses of 0.57 ns on the macro inputs. With the SPEF read back the misses were small but real. The
macro's hold time at the slow corner is 1.05 ns at sharp slews and 0.88 ns at 0.19 ns, and the extracted
wires are sharper than the estimates that hold repair used::

   Endpoint: u_blkbuf/u_mem0/u_macro
      0.873    2.628   library hold time
              -0.030   slack (VIOLATED)

The hold margin of the partition's repair was raised from 0.05 ns to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow
     - hold, slow
     - hold, fast
     - hold buffers at the tree
   * - hold margin 0.05 ns
     - +0.03 ns
     - -0.030 ns
     - -0.032 ns
     - 282
   * - hold margin 0.1 ns
     - +0.029 ns
     - +0.156 ns
     - +0.043 ns
     - 635

Figures are those of ``make final-report`` with nominal extracted RC.

The first sign-off run of the routed partition passed DRC, LVS, timing in both modes, routing, antennas and the
grid. Its crossings check failed on the order of the chains::

   fail synchroniser/u_fifo.write_gray: u_fifo.write_gray[3] reaches scan_out[2], which is no flip-flop

A chain that ends on a Gray pointer bit puts a second load on a synchronizer's source. The stitching stage now
ends a chain only on a flop whose output, followed through buffers, reaches neither a synchronizer's first
stage nor a port. The capture-domain chains still end on scan outputs that are timed against ``clk_core``, and
that crossing is listed in the partition's configuration, since it is observed only in mode shift. The same
run showed three faults of the configuration, now mended: the clock gates' test pins were held by an output
pin, which the equivalence check does not accept (``test_mode`` is now held low instead), the two tied bits of
``blk_bytes`` were not listed as constant outputs, and the bench lacked the top's two SRAM macros.

The second run, on the rebuilt partition, passed 26 checks, power and static IR drop among them, and failed
two that rest on the bench: mutants (23 of 30 caught, 76.7% against 85%) and gate-level simulation of
``core_reset`` from two of four random power-up states, on the synthesized netlist as on the final one.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack
     - +0.096 ns
   * - hold slack
     - +0.042 ns
   * - cell area
     - 413,880 um2
   * - wire length
     - 1.26 m
   * - power, sustained workload
     - 14.3 mW The routed partition has 18,469 cells
before fill, 57.3% utilization, 1.26 m of signal wire and 139,994 vias. The ``clk_core`` tree reaches the
registers at 1.52 to 1.74 ns and the macros at 1.63 ns at the slow corner, so the macros are not clocked early.
The read path from the macros to their read registers met setup without it.
