Top clock tree: place of the root gates
=======================================

The first tree of ``swa_top`` had the five root gates of u_clkctl at the centre of the middle region, below the
channel that brings ``clk_core`` south, with buffers every 100 um. It missed every limit of the specification
on the tree at the slow corner::

   7_cts clk_core slow_1p08V_125C: registers 3770, 5.325 to 6.254 ns (mean 5.665, spread 0.930)

The partitions' ``clk_core`` pins were reached at 5.14 to 5.20 ns, against 2.5 ns allowed. The clock path to
u_stream0 showed where the time went::

     2    0.392    0.968   10.668 ^ clk_core (in)
     2    0.033    0.433   11.101 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   ...
     1    0.465    1.509   13.513 ^ u_clkctl/g_stream_gate[0].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
                   1.055   14.568 ^ u_stream0/clk_core (swa_stream)

The tree builder leaves the net from the port to its root buffer, and a gate's output net that has only the
partition's pin as sink, without buffers. Each gate then drove 1.5 mm of wire to its partition, 2.6 ns in all.
Every branch was delayed to match them.

Each partition's gate and its enable register now stand in the middle region 45 um in front of the partition's
``clk_core`` pin, and the command gate at the centre of the registers it clocks. The enable register only copies
a value decided a cycle earlier, so it can stand away from the rest of u_clkctl. The buffer distance went from
100 um to 300 um. Each variant below was judged at the clock-tree stage, from the same placed and stitched top.

.. list-table::
   :header-rows: 1

   * - tree (slow corner)
     - top registers
     - partition ``clk_core`` pins
     - WNS after repair
   * - gates at the centre, 100 um
     - 5.33 to 6.25 ns
     - 5.14 to 5.20 ns
     - -1.479 ns
   * - gates at the centre, 250 um
     - 5.25 to 6.00 ns
     -
     -
   * - gates at the centre, 100 um, ``repair_clock_nets`` after the tree
     - 5.85 to 7.79 ns
     -
     -
   * - gates at the partition pins, 300 um (in the flow)
     - 3.28 to 3.94 ns
     - 3.28 to 3.59 ns
     - -1.208 ns
   * - the same, with a buffer at the ``clk_core`` pin and after each partition gate
     - 3.11 to 3.76 ns
     - 2.07 to 2.89 ns
     - -1.288 ns

The partition adds 1.52 to 1.74 ns inside, so even the last variant leaves the partitions' registers up to
about 0.8 ns after the top's, and two partition pins over 2.5 ns. The tree builder balances a partition's pin
against the top's registers and does not count the partition's own latency. Not done yet: the last variant
in the flow, and delay on the top's register branches to match the partitions.
