Design faults: bench runs before and after the fixes
===================================================

Six faults of the RTL break rules of :doc:`../doc/interface` with legal input. Each got a test in the project's
own benches, written from the specification, which was run on the RTL before its fix and must fail there, and
then on the fixed RTL. The RTL before the fixes is commit 3861c4f (release 1.0.1's RTL with the capture-reset
ECO's patch applied, so fault 5 is judged on release 1.0.1 itself). The runs are ``tests/run_bench.sh`` on both
design files and ``signoff run ... --only lock,design,bench,coverage,mutants``.

Faults and causes
-----------------

1. Ring shortened. ``u_segment`` and ``u_index`` kept a ring position wrapped at the length in force when it
   advanced and added it to the base unchecked, so after ``LBA_BLOCKS`` and ``IDX_BLOCKS`` were cut from 5 to 2
   block 4 went to ``LBA_BASE + 64`` and half 4 to ``IDX_BASE + 16``, outside the new rings. A block or half that
   finds its position at or above the length in force now takes position 0 (``ring_over`` in u_segment, a
   compare at the close in u_index).
2. Stop sequence. ``STATUS`` showed only tags, and a block holds a tag only from its SQ write, so from its last
   word through the disable drop's wait, the close and u_cmd's table a block was invisible to software, and the
   documented stop could end with a block not commanded or its record not sent. ``STATUS.busy`` (bit 12) now
   covers every enable bit and 8 cycles after the last one clears, every partition's ``sts_busy``, u_cmd's and
   u_cpl's blocks, a record held in u_cpl, a closed half and a pending flush, and the stop sequence in
   :doc:`../doc/integration` waits on it.
3. Capture reset between clock edges. The capture reset cleared the FIFO's core side asynchronously, and
   ``level``, ``out_valid`` and ``out_word`` drove u_retbuf, the macros' enables and u_packer, which only the
   core reset clears. The capture reset now clears no FIFO register. It reaches each domain through two
   synchronizers in series, and the core side drops the frame by discarding the stored words.
4. Two started frames counted as one. A one-bit frame-start toggle cannot tell two starts from none, and the end
   of a flush advanced ``frame`` once. The core side now sees every stored word of a dropped frame and counts
   each frame of which it discards a word from the words' ``eof`` and marker bits.
5. Release 1.0.1 misses the capture-reset rule: a reset up to about 8.5 core cycles after the camera edge that
   writes a frame's first word into the FIFO leaves the frame uncounted. Fixed by 3 and 4.
6. Fetch latency with the camera running. Uncontended stream reads that found 4 or more words in the FIFO waited
   for ``RETBUF_DEPTH`` - 1 beats of read-ahead, up to 16 cycles, and the top bench counted a request as
   uncontended only when its camera had been idle for 2 us.

Tests on the RTL before the fixes
---------------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - failing lines on commit 3861c4f
   * - 1
     - partition run ``ring`` (ring cut from 5 to 2, then set to 4 and 3, stream disabled and empty)
     - ``ring: block 4 lba 0x50040, expected 0x50000 (position 0)  fail``, and blocks 5 to 11 the same way
   * - 1
     - top run ``pause``, shortened rings of stream 2 and of the index
     - ``ring: block 4 of stream 2 written at LBA_BASE + 64, expected LBA_BASE + 0``,
       ``ring: index half 4 written at IDX_BASE + 16, expected IDX_BASE + 0``
   * - 2
     - top run ``pause``, the stop sequence 17 times with the disable 0 to 16 cycles after the frame's last word
     - all 17 fail, for example ``stop: STATUS.busy read 0 after 1 polls, disable 0 cycles after the eof, with 1
       blocks not commanded``, and ``STATUS.busy clear with CTRL.enable 0xf set`` in every run
   * - 3
     - partition run ``cam_reset_read``, 24 capture resets at six offsets of the core period during read bursts
     - passes, since a zero-delay simulation cannot show a clear inside a setup window; the hand-made fault
       ``tests/cases/swa_stream_write_slot_at_capture_reset.patch`` (a capture write into the slot being read)
       fails it at ``beat 74 of slot 1``
   * - 4
     - partition run ``cam_reset_window``, 19 double cases (both slots held, a short frame whole in the FIFO)
     - all 19 fail (``window: 19 of 78 cases failed``), for example ``LOST moved by 1 and the next frame is
       137, expected 2 and 138`` for a capture reset and ``LOST moved by 1 and the next frame is 157, expected 1
       and 158`` for a disable
   * - 4
     - top run ``cam_reset``, one capture-reset case on stream 1 and one disable case on stream 2
     - ``LOST moved by 1 and the next frame stored is frame 11, expected 2 and 12``, and ``frame 13, expected 1
       and 14``
   * - 5
     - ``make eco-bench-released`` at commit 8de299c on release 1.0.1's RTL
     - ``cam_reset_window`` 35 of 59 cases, ``flush``, top ``cam_reset`` and ``late_word`` fail
       (:doc:`../doc/verification`)
   * - 6
     - top run ``fetch``, 512-byte reads one at a time of streams whose cameras write; every uncontended
       request held to 10 cycles in every run
     - ``uncontended request at 0x00200 returned its first beat after 15 cycles, expected 7 to 10 (its camera
       writing)``; 50 of 100 such requests over 10 cycles
