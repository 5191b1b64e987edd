Integration
===========

``swa_top`` is delivered as a hard block with the four ``swa_stream`` partitions inside it. It has no parameters.
The chip connects it to the AHB-Lite fabric, four camera receivers, the PCIe controller that serves the SSD, and
the chip's test controller.

Hand-off views
--------------

Each view is built by make from the checkout and lands in the level's folder under ``build/`` (``build/swa_top/``
for the block). The flow currently ends at placement, so none of the routed views below has been built yet.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout of ``swa_top`` with the partitions and macros merged
   * - LEF
     - abstract for the chip floorplan, with pins, obstructions and supply pins
   * - Liberty
     - timing model at slow_1p08V_125C and fast_1p32V_m40C
   * - netlist
     - final Verilog netlist, with scan chains, for chip simulation and equivalence
   * - SPEF
     - parasitics of the final layout at each corner
   * - SDC
     - one file per mode (func and shift), from ``constraints/swa_top/``

Instantiation
-------------

.. list-table::
   :header-rows: 1

   * - ports
     - connect to
     - edge
   * - ``clk_core``, ``rst_core_n``, ``ahb_*``
     - AHB-Lite fabric, as a slave with a 64 KB region (``ahb_haddr[15:0]``)
     - north
   * - ``clk_camN``, ``rst_camN_n``, ``camN_*``
     - camera receiver N
     - west, camera 0 northmost
   * - ``fetch_*``, ``cpl_*``, ``db_*``
     - PCIe controller, memory reads, memory writes and doorbell writes toward the SSD
     - east
   * - ``scan_en``, ``test_mode``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - test controller
     - south

The controller maps the 256 KB fetch window at the host address that software writes to ``WINDOW``. It must
take one response beat and one doorbell in each cycle, because neither output has a ready.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - the system provides
   * - ``clk_core``
     - 103 MHz, the AHB-Lite fabric clock
   * - ``rst_core_n``
     - the fabric's reset, asserted at any time and released synchronously to ``clk_core``
   * - ``clk_camN``
     - 74.25 MHz from camera N, no phase relation to ``clk_core`` required
   * - ``rst_camN_n``
     - asserted and released at any time

Either reset can be used alone. A core reset invalidates the SSD's I/O queues, and a capture reset drops the
frame in progress on that stream only. Clock periods, budgets and the reset structure are given in
:doc:`clocking`.

Test
----

In functional mode ``test_mode`` and ``scan_en`` must be held low. For a scan test ``test_mode`` is held high,
which bypasses the reset synchronizers and opens the clock gates, and ``scan_en`` is high while shifting.
Bits 10n to 10n+9 of ``scan_in`` and ``scan_out`` carry the chains of partition n, and bits 40 to 47 those of
the top outside the partitions. No chain is longer than 512 flops, and shifting runs at 25 MHz on all clock ports.

Port timing
-----------

The ports are timed with the budgets in :doc:`clocking`, section Port budgets at the top, counted from the mean
clock arrival at the block's registers. The chip must meet the same budgets outside the block, with each input
driven at least as strongly as sg13g2_buf_4 and each output loaded with no more than 10 fF.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and ground, ``VSS``. The SRAM macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins are joined to them inside the block. The block's grid is on TopMetal1 and TopMetal2, and its supply
pins are on TopMetal2, where the chip grid connects to them. Inside, the partitions have their grid on Metal5
and TopMetal1 and are joined from TopMetal2. The block keeps its static IR drop within 3% from its supply pins,
so the chip grid's drop comes on top of that.

Software start sequence
-----------------------

The registers and queue formats are specified in :doc:`interface`.

#. Release ``rst_core_n`` and the four ``rst_camN_n``.
#. Read ``STATUS`` until ``ready`` is set. Transfers to other registers are held until the core's synchronized
   reset ends, and ``ready`` follows the CQ clear, 256 cycles later.
#. On the SSD, delete any I/O queues left from before the reset. Then create one I/O completion queue of 128
   entries at host address ``WINDOW`` + 0x12000 and one I/O submission queue of 64 entries at ``WINDOW`` +
   0x10000. u_cpl polls the CQ, so it needs no interrupt.
#. Write ``WINDOW``, ``NSID``, ``IDX_BASE`` and ``IDX_BLOCKS``, and ``LBA_BASE`` and ``LBA_BLOCKS`` for each
   stream.
#. Set ``CTRL.run``, then the ``CTRL.enable`` bit of each stream. A stream starts with the first frame that
   begins after an end of frame.

To stop, clear the enable bits (a frame in progress is dropped and counted as lost), wait until ``STATUS`` shows
no tag in flight, write ``CTRL.flush`` to send the partly filled index half, wait for the tags again and clear
``CTRL.run``.

Known limitations
-----------------

* A frame that ends mid-block must be followed by at least one block time with ``camN_valid`` low.
* The SSD namespace must use 512-byte LBAs.
* A fetch request must stay within one 4 KB page.
* The sustained rate leaves the SSD about 4.8 us of each block period for its latency (:doc:`architecture`,
  section Sustained rate).
* The ring and window registers are refused while streams or commands are running, and the static configuration
  of a stream changes only while it is disabled and empty.
* The capture cycle of a scan test is not a separate timing mode and is meant to run at the shift period.
* The design has not been through sign-off yet (:doc:`verification`, section Sign-off).
