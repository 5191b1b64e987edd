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
     - ``rd_ready`` grants the mux. Sources read ahead on queued requests, a partition's burst follows the
       burst before it without a gap, and ``RETBUF_DEPTH`` covers the round trip.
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

Second review
-------------

A second reading of the plan against the requirements worked five more cases through it. Each was run as a
directed test on the design as it stood. Two failed and were fixed in the specification, the reference model
and the RTL. The other three were already prevented by rules of the specification that the plan did not
state.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - case
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Commands are outstanding and the SSD's next CQ entry is 20 with phase 1. After a core reset and the CQ
       clear, the SSD, which was not reset, writes an old completion of tag 3 into entry 20. When u_cpl later
       reaches entry 20 of the new queues, it takes the old entry and frees a reused tag's slot early.
     - serious
     - Already prevented. From the end of the clear until ``CTRL.run`` is set, u_cpl takes and drops every
       completion without writing the CQ, and software sets ``CTRL.run`` only after the old queues are
       deleted, by which time the controller has delivered their writes.
     - bench run core_reset (old entry 20 with CID 3 between the clear and ``CTRL.run``, tag 3 reused, u_cpl
       held at entry 20)
   * - S2
     - The router grants the next source about six cycles before the current burst ends. A capture write
       delays the last beat of the current burst by a cycle, so it meets the next source's first beat in the
       one-beat mux stage and a beat is lost.
     - serious
     - Already prevented. A partition starts a burst only when it can send every beat in consecutive cycles,
       and capture writes inside a burst only use macro cycles that the read-ahead can spare, so no beat is
       ever late.
     - bench run contention (sixteen 32-beat reads of one stream with the next stream queued behind, all
       cameras at full rate, beats checked for gaps, data, tag and last)
   * - S3
     - The SSD pauses for 100 us and the FIFO fills. Dropping only the words that find the FIFO full shifts
       the image, and a lost ``eof`` joins two frames in one block with a valid CRC.
     - moderate
     - Fixed. A word that finds the FIFO full drops the rest of its frame, a marker in the FIFO makes the core
       side discard the partial block, and ``LOST`` counts the frame. No block holds words of two frames.
     - bench runs overflow (completions held 100 us in a five-block frame) and errors
   * - S4
     - A full block and a four-word last block close six cycles apart on all four streams, the SSD completes
       the short blocks first, and the next frame starts after the minimum blank. If every short block is
       read as 8 KB, the port needs 4,096 beats before a slot is free.
     - serious
     - Already prevented. A command's NLB follows the block's byte count, so the short block is read as one
       LBA and the port returns 2,176 beats in the 2,841 cycles of the blank.
     - bench run contention (short last blocks, youngest completed first, minimum blank)
   * - S5
     - After a core reset the streams are enabled while the cameras are half way through a frame. Storing
       from the first word seen writes half a frame as a whole one. Waiting for an ``eof`` instead loses a
       complete frame whenever a stream is enabled between frames.
     - moderate
     - Fixed. The capture side follows frame position in its own domain through core resets and enable
       changes, and stores a frame only from its first word. Only a capture reset makes it wait for an
       ``eof``.
     - bench runs core_reset (enable in mid-frame, enable between frames) and cam_reset

Closure review
--------------

Both levels had passed the sign-off command when the design was read again against the targets that the
command does not measure. Eight faults were found, each with a case that fails on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Flat timing and skew read the flow's nominal-RC SPEF, while sign-off times setup at slow with maximum RC
       and hold at fast with minimum RC (capacitance scaled 1.12 and 0.88). Skew read 0.751 ns at nominal RC
       and 0.861 ns at sign-off's.
     - serious
     - Both scripts read each SPEF with sign-off's capacitance scale, fail on a missing corner or an already
       scaled SPEF, and skew judges insertion by segment (5.1 ns in all, 2.5 ns to a partition pin, 2.6 ns
       inside).
     - ``make flat-timing``, ``make skew`` and their ``-fails`` targets
   * - C2
     - At a release only the design's own bench counts for mutants. The top's bench alone caught 23 of 30 of
       the partition's draw (bar 85%).
     - serious
     - The partition's own bench became its design bench (``tests/swa_stream_tb.sv``, nine runs), so the
       partition's pins are judged at a release without reaching inside ``dut``: 28 of 30 and 19 of 20 in
       control. Earlier top-bench tests through ``dut.u_stream0`` (block fields while ``blk_valid`` is low, a
       capture reset right after a frame, a slot release across an overflow) had reached 25 of 30.
     - mutant check of ``swa_stream`` in the sign-off run of ``make signoff`` at commit 121fd75
   * - C3
     - The ECO rerouted a data net near the index buffer and left Metal5 shorts to VSS (8 and 12 in two
       builds). The mirrored macro's last grid strap lay 0.46 um inside its 2 um pin-access band.
     - serious
     - Each mirrored macro master gets its own grid, offset from its pin edge. The grid stage fails on any
       supply wire in a macro's pin band, at both levels.
     - grid stage check, run record *Macro grid straps and pin access*, sign-off DRC
   * - C4
     - The top's tree was the builder's, with buf_16 at every level of the free branches (202 of them, 5.0 mW of
       the 11.9 mW idle), and the latest register (u_cmd ``tail`` at 4.142 ns) sat behind a unit gate placed at
       one end of its 555 um column.
     - serious
     - Unit gates stand at the centre of their registers, every tree buffer takes the smallest size that holds
       0.12 ns of slew, and the balance works to the partition pins' target and the top registers' window.
     - ``make skew``, ``make idle-power``
   * - C5
     - Idle drew 16.7% of the sustained workload's standard-cell power, 3.45 mW of it in registers on running
       clocks, 1.59 mW in u_router and 0.79 mW in u_ahb.
     - serious
     - Local swa_clkgate gates in u_router (fetch path, doorbells) and u_ahb (register file copies), enabled by
       each unit's own activity.
     - ``make idle-power``, bench, coverage and mutants of ``swa_top``, ``make trace``
   * - C6
     - 24,735 cells were added after placement. The partition's hold margin of 0.1 ns at every endpoint (only
       the SRAM inputs needed it) took 635 hold buffers where 282 sufficed, and the top's margins put a delay
       cell on most scan hops.
     - moderate
     - Hold margin 0.05 ns at every endpoint, 0.1 ns at the SRAM inputs through hold uncertainty at the macro
       clock pins, 0.08 ns on scan hops. Chain order by branch was measured and not taken.
     - ``make count-cells``, run record *Scan chain order by clock branch*
   * - C7
     - Synthesis was stamped with the whole design file, so a bench-only change synthesized both levels again.
     - minor
     - Synthesis is stamped with the files, settings and cells it reads.
     - stage stamps of ``flow/flow.mk``
   * - C8
     - Setup repair cloned a clock gate of u_ahb as ``clone_1_u_ahb/_2256_``. The SPEF reader takes the slash for
       a path (STA-1648), so the clone's pins and its clock net of 30 registers were timed without parasitics.
     - serious
     - Clock gates are kept from setup and hold repair at placement and after the tree, and setup repair on
       the global routes clones no gate. The clone of the release build of commit 752aa63
       (``clone_1_u_ahb/_2891_``) came from the tree builder itself: a scratch run of the tree stage on that
       build's stitched database has no clone before ``clock_tree_synthesis`` and one after it. The top's clock
       script renames the builder's clones into their module (``u_ahb/clone_1__2891_``), so the SPEF reader
       finds them.
     - no STA-1648 or STA-1650 warning in the top's ECO and final-report logs (``grep STA-16 build/swa_top/*.log``)

Capture-reset ECO review
------------------------

The change that makes a capture reset count a frame whose first words are still crossing (eco/rtl.patch) was
reviewed before its ECO as the plan was. The reviewer had no part in it and was given the interface
specification with the proposed capture-reset rule and the proposed change only. The reviewer drove
``swa_stream`` from a scratch testbench through cases a to g below, on the patched and on the released RTL,
and reported only faults shown by a failing case. None was found. The released RTL failed 254 of the trials,
each with ``LOST`` moving by 0 where 1 was expected, so the cases reach the flaw. Two cases were not decided by
the proposed rule, and each was settled in the specification and given a bench case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Back-to-back frames, the first ending on a block boundary and the second starting at once, with a
       capture reset 0 to 3 core cycles after the second frame's first word (30 of 108 trials of case g). The
       reset clears the first frame's last words and the second frame's first. ``LOST`` moved by 1 and the
       next stored frame was one number on, on both RTLs, where the rule's first sentence asked for two frames
       and its per-reset wording for one.
     - serious
     - The specification counts both frames, each with a number. The capture reset leaves the FIFO as it is,
       and u_segment counts every frame of which its drop discards a stored word.
     - ``cam_reset_window`` (back-to-back cases) of the partition bench
   * - E2
     - A word held back by a stopped capture clock past the end of a disable's flush, with a capture reset
       while it crosses (5 trials of case c). No count and no number, which one sentence of the proposed rule
       allowed and another forbade.
     - minor
     - The specification keeps the discard with no count and no number for such a word, also when a capture
       reset clears it on its way (section Capture port).
     - ``flush`` and ``cam_reset_window`` of the partition bench

The cases that passed on the patched RTL were: a reset 0 to 8 core cycles after a frame's first word at eight
phases (154 trials), resets after short frames and after an ``eof`` (468), a reset during an overflow drop
(42), during a disable's wait and flush with and without a stopped capture clock (103), together with a core
reset (68), with the capture clock stopped (47), in test mode, where the new registers follow ``rst_core_n``,
and scan shift of a stitched partition netlist with the new flops on two chains (``scan_shift swa_stream
PASS``, 10 chains, 3,788 flops).

The fix of E1 changed the patch after the review. The reviewer's cases were run again on the final patch: every
trial of cases a to f passes, and the 30 trials of E1 now count two frames and leave the first frame's last
block unannounced, as the settled rule asks; the reviewer's testbench still expects one there.

Review of the design-fault fixes
--------------------------------

The fixes of the ring positions, ``STATUS.busy``, the capture reset's crossing and the drop count were read
again by a reviewer who had no part in them, with the specification, the integration guide and the RTL, and
worked through cycle by cycle, partly in scratch benches. Both findings were fixed and given tests.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A capture reset of 200 ns on an enabled stream whose capture clock has stopped, idle or with two words
       in the FIFO. The drop waited for the capture side to report its enable low, which needs capture clock
       edges, so the stream stayed busy, ``STATUS.busy`` never cleared, the stop sequence hung and the ring
       registers stayed refused until the clock ran again or a core reset.
     - serious
     - A capture-reset drop that has discarded every word and waits only for the capture side does not count
       as busy (document *Interface*, section Capture reset). The drop still discards any word written when
       the clock runs again.
     - stopped-clock cases of the partition and top benches
   * - D2
     - An index half closed while ``CTRL.run`` was clear took position 5 of an 8-half ring. ``IDX_BLOCKS``
       was then written as 2 and accepted, and the half went to ``IDX_BASE + 20`` when run was set, outside
       the ring in force.
     - moderate
     - ``IDX_BASE`` and ``IDX_BLOCKS`` are refused while an index half has closed and not retired, a record
       waits in u_cpl or a flush is pending (section Contention).
     - ring checks of the top's ``pause`` run

The cases that showed no fault were: each reset alone and both together with the FIFO pointers, a core reset
with the capture clock stopped, a one-cycle capture reset and a glitch without a camera edge, a reset just after
an enable, a reset while the partition's core branch is gated (finding E3 of the ECO review among them), the
capture clock stopped before the reset and resumed after it, the counts and numbers of every combination of a
frame end in the packer, an open frame and a next frame's first word, a reset during a disable's wait, its
flush and at its start; ``STATUS.busy`` across the wake of a gated partition (no gap, but no spare cycle), back
to back ``CTRL`` writes, an enable set again during the stop, a block from close to release and a flush; and
the ring rules for shortened and lengthened rings, refused writes and a change while a half is open. Not
covered: the metastable resolution of the first synchronizer stages, gate-level timing and the two-flush
corner.
