Capture-reset ECO
=================

Release 1.0.1 does not meet the capture-reset rule of :doc:`interface`. A capture reset clears the FIFO from
both sides at once, and the core side learns of a frame only when its first word has crossed: the first core
edge after the camera edge that wrote the word samples ``write_gray``, the second shows it in
``write_gray_core``, the third loads it into ``out_valid`` and the fourth pops it into the packer. A reset
before the fourth edge clears every trace of the frame, so ``LOST`` does not move and the frame takes no
number. The flush corner has the same cause: a word shown in the flush's first cycle is loaded in the next,
and a reset before its pop clears it uncounted.

The ECO is kept as patches, ``eco/rtl.patch`` for the RTL and ``eco/bench.patch`` for both benches. ``make
eco-src`` applies them to a copy of ``rtl/``, ``tests/``, ``tb/`` and ``model/`` in ``build/eco/src/`` and
writes the ECO's design files, so the released sources stay as they are and still rebuild release 1.0.1.

Design
------

u_cap flags the write of a stored frame's first word (``first_write``), and swa_stream flips ``start_toggle``
on each. The toggle runs on ``clk_cam`` and is reset by the core reset alone, released in the capture domain by
the new synchronizer u_keep_reset_sync, so a capture reset leaves it as it is. u_start_sync carries it into the
core domain, where u_segment keeps the last value it has accounted for in ``started_seen``: at a frame's first
accepted beat, at the end of a flush and in every idle cycle. A difference means that a frame has started of
which no beat was accepted. At the end of a flush the segment counts one frame and advances the frame number
when the flush found words or a frame in progress (``lost_pending``) or such a start. When a capture reset finds
a frame open and a newer frame started as well, ``reset_open`` and ``second_lost`` count the second frame two
cycles after the first, once the registered next frame number has moved. A disable or overflow drop never sets
``reset_open``, so it still counts one frame at most.

The scheme relies on three timing facts. Frame starts are at least a block time apart, so the synchronizer
sees every change of the toggle. The toggle and the write pointer pass two-flop synchronizers on the same core
clock, and a first beat is accepted at least two cycles after the pointer shows its word, so ``started_seen``
never takes a value from before the toggle arrived. A flush that a capture reset starts ends only once
``cam_live`` is high again, at least four core edges after ``rst_cam_n`` falls, by which time the toggle of
any word written before the reset has arrived.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - change
   * - ``start_toggle``
     - ``clk_cam``
     - core reset through u_keep_reset_sync
     - new
   * - u_keep_reset_sync (two stages)
     - ``clk_cam``
     - ``rst_core_n``
     - new
   * - u_start_sync (two stages)
     - ``clk_core``
     - ``rst_core_n``
     - new
   * - u_segment ``started_seen``, ``reset_open``, ``second_lost``
     - ``clk_core``
     - ``rst_core_n``
     - new
   * - u_segment ``sts_lost_frames``, ``frame``
     - ``clk_core``
     - ``rst_core_n``
     - next state changed

Two crossings are new, the toggle into the core domain through swa_sync and the core reset into the capture
domain through u_keep_reset_sync. Both are listed in the ECO's sign-off configuration and fall under the
existing maximum delays between the clocks. ``test_mode`` selects ``rst_core_n`` in place of
u_keep_reset_sync, as for the other reset synchronizers. The ports of swa_stream do not change.

Flow synthesis of the patched partition gives 12,575 cells and 3,790 flops, against 12,473 and 3,782 released.
Most of the difference is ABC mapping unchanged logic differently (u_crc +112 cells), so the layout ECO copies
cones rather than the netlist. ``make eco-cones`` counts them in the flattened netlist of the patched RTL's
synthesis: the 8 new registers, the 48 registers of ``sts_lost_frames`` and ``frame`` whose next state changes
(the only points that equivalence of the two RTLs left unproven), and the enables of the two clock gates in
front of those 48 give 125 gates in all. The goal ``cells_added`` of the partition's ECO is therefore 133
cells at most, before scan replacement of the new registers and any hold buffers.

Windows that remain
-------------------

* A one-bit toggle cannot tell two starts from none. A frame shorter than the FIFO that waits a whole block
  time in it (both slots held) before the next frame starts leaves the toggle where it was, and a reset then
  counts one frame for the two.
* A capture reset that comes after a disable or overflow drop has begun counts only that drop's frame, also
  when it clears the first words of a frame that started during the drop's wait.
* The second count of a reset that clears two frames reaches ``LOST`` two core cycles after the first.
* A capture reset in the very cycle in which a late word first shows on the core side relies on the toggle and
  the pointer leaving their synchronizers in the same cycle, which a metastable first stage can break by one
  cycle.

* A frame whose words span two flushes, with the capture clock stopped twice around disables, is counted
  by the second flush when no capture reset comes, and not counted when a reset comes right after the edge
  that shows its word in the second flush. The specification gives no outcome that the ECO meets there: it
  asks that such a word be counted also when a reset clears it, and that a frame already counted is not
  counted again. The packer's surviving mutant (pop while discarding) differs from the ECO only in this
  corner.

The specification does not yet state these windows, and the layout ECO, its views and its sign-off are not
done. Both are open in the README.

Successor in the RTL
--------------------

The RTL after this ECO replaces its mechanism. A capture reset no longer clears the FIFO, which only the core
reset clears, and the core side drops the frame by discarding every stored word, so it counts and numbers each
dropped frame from the words' ``eof`` bits (:doc:`interface`, section Capture reset). ``start_toggle``,
u_start_sync, ``started_seen``, ``reset_open`` and ``second_lost`` are gone, and with them the first four
windows above. The two-flush corner has not been examined again.
