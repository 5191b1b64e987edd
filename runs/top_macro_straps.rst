Macro grid straps and pin access
================================

The ECOs of commit fe16c0b left 8 and then 12 Metal5 shorts to VSS on ``u_index/mem_wdata[13]`` over the
index buffer, the one top macro placed MX. The macro's pins lie on its north edge there, and the pin-access
band of 2 um along that edge is left open on Metal2 to Metal4 for the router. pdngen counts the offset of a
macro grid's straps from the instance's lower edge whatever its orientation, so the straps of the 512x64
macro (191.34 um high) sit at 3.4 to 5.0 um and every 8.4 um above in both orientations. In the R0 macros the
first strap clears the band by 1.4 um. In the MX macro the last VSS strap runs from 188.20 to 189.80 um, and
the band starts at 189.34 um, so a via from the band's access routes up to Metal5 lands on the strap.

The grid stage now checks every macro at both levels for supply wires on Metal2 to Metal5 inside its pin
band, found from the edge that holds its signal pins. On the grid database of commit 303402f it fails::

   grid: VSS Metal5 wire reaches into the top pin band of u_index/u_mem/u_macro

Each mirrored macro master now gets its own grid, offset by the remainder of (height - 4.2 um) over the
strap spacing of 8.4 um, so that its straps keep the upright macros' distance from the pin edge. The index
buffer's grid offset is 2.34 um, and its last strap runs from 186.34 to 187.94 um, 1.40 um clear of the band.
The same check passes on the partition's grid, whose two macros are R0.

.. list-table::
   :header-rows: 1

   * - grid
     - straps in a pin band
     - last strap of the index buffer (um from its lower edge)
   * - commit 303402f
     - 1 (VSS, 0.46 um into the band)
     - 188.20 to 189.80
   * - commit af1e4ff
     - 0
     - 186.34 to 187.94

The ECO's step that closed Metal5 channels beyond a short (commit fe16c0b) is not part of the flow.
