Design review
=============

The plan was reviewed before design work began. The reviewers had no part in the plan and were given only the
requirements and the plan. They worked concrete cases through it, among them areas and pin counts against the
floorplan, timing budgets across levels and corners, the clock and power plans and the design's hazards.
They recomputed its budgets and reported only faults that they could show with a failing case. Each fault was
then fixed in the plan, or kept with the reason below, and the last column names the run or check that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A capture reset alone, with the write pointer at 23 and the read pointer at 20, makes the core side see 44
       words in a 32-entry FIFO. Stale words are then packed into a block with a valid CRC. A core reset alone is
       the mirror case.
     - serious
     - Each reset is also synchronized into the other domain, and both pointers stay at zero until both domains
       have left reset.
     - bench runs cam_reset and core_reset
   * - R2
     - After a core reset alone, old CQ entries and the SSD's queue pointers remain. u_cpl takes an old phase-1
       completion of tag 0 for a new command and frees a slot before its data has been fetched.
     - serious
     - A core reset invalidates the SSD's I/O queues, which software creates again. u_cpl clears all 256 CQ
       rows with ``cpl_ready`` low before it polls.
     - bench run core_reset, with the queues created again
   * - R3
     - A clock gate inferred with its test pin tied low passes no shift edge while its enable is low, so a chain
       through its registers shifts wrong data.
     - serious
     - Clock gating only through ``swa_clkgate``, with ``test_mode`` or ``scan_en`` as its test enable.
     - scan shift script, and the floorplan and scan check, which reads the test pin of each gate
   * - R4
     - Enable registers of the root gates, clocked from the root, run about 3 ns ahead of the other core
       registers. They break the 0.7 ns skew limit and need hold buffers in shift, for no gain.
     - serious
     - Enable registers on the balanced tree beside their gates, so that only the short hop to the gate loses
       the insertion delay.
     - skew and insertion script, gating checks in the ``signoff`` timing
   * - R5
     - Without a ready on the read port the return buffer never filled ahead, and each change of source left
       the port idle for 4 cycles. With genlocked cameras and 128-byte reads the port then needs about 3,100
       cycles per 2,841-cycle block period, and words are lost.
     - serious
     - ``rd_ready`` grants the mux. Sources read ahead on queued requests, bursts from different sources
       follow without a gap, and ``RETBUF_DEPTH`` covers the round trip.
     - bench run sustained with 512-byte and 128-byte reads, ``FIGURE sustained_mbps``
   * - R6
     - A frame that ends mid-block with no blank loses words. Padding the other 384 beats takes 384 macro
       cycles while 277 words arrive, and the next frame needs a slot that is not yet free.
     - serious
     - Short blocks are not padded in the macros. Beats past the byte count read as zero, and the CRC covers
       the valid bytes. A frame that ends mid-block is followed by a blank of at least one block time, and the
       sustained workload uses whole-block frames.
     - bench run short_frames at the minimum blank
   * - R7
     - An AHB-Lite transfer in the first cycle after reset is lost, because the slave holds ``hreadyout`` high
       in reset and cannot stall the address phase.
     - moderate
     - ``rst_core_n`` is the fabric's reset, released synchronously to ``clk_core``. u_ahb's front end uses it
       directly and inserts wait states until the synchronized core reset ends.
     - bench run core_reset, access in the first cycle after ``rst_core_n`` rises
   * - R8
     - With 30% of the period for the partition and 60% for the top, 0.67 ns remain after uncertainty, less
       than the skew allowed between the levels plus derates. Both levels can pass while the flat design fails.
     - moderate
     - Partition 20%, top 70%, 10% kept for skew and derates.
     - flat timing script
   * - R9
     - Turned to face east, the three top macros are 784 um tall each and, stacked, need about 2.35 mm of the
       1.45 mm middle region.
     - moderate
     - The macros stand R0 or MX at the east end of the middle region, pins facing a band of logic that leads
       east to the router.
     - floorplan and scan check (orientation, halos), layout picture
   * - R10
     - The trace comparison cannot match cycle for cycle when a camera edge falls close to a core edge, since
       the two netlists may then sample a Gray pointer a cycle apart.
     - moderate
     - Both netlists run without delays, and each camera clock is offset so that no edge meets a core edge.
     - ``make trace`` on the sustained workload
   * - R11
     - A 2 KB index command cannot be expressed on a drive formatted with 4 KB LBAs.
     - moderate
     - The namespace is formatted with 512-byte LBAs, so a block is 16 LBAs and an index half 4.
     - SLBA and NLB of each data and index command, checked by the scoreboard in all bench runs
   * - R12
     - The locked cell figures (30,000 and 34,000) are twice the estimates, so no check holds the total near
       77,000.
     - moderate
     - None to the lock. The size check keeps its ceiling at 1.5 times the locked figure, and the placed count
       of each level and of all levels is measured and reported against 77,000.
     - cell count script, the README's table of targets

In R8 the reserve between the levels is 10% of the period (0.97 ns) both before and after the change. The new
split moves 1 ns from the partition to the top, where the long wires and the return mux are, and the flat
timing script decides whether the reserve holds.
