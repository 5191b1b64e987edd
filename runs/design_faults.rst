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

Tests on the fixed RTL
----------------------

On the RTL of commit dc6efe8 every run of both benches passes (``tests/run_bench.sh``; partition twelve runs in
6.7 s, top twelve runs in about 23 s). The top's ``fetch`` run gives its first beat in 9 cycles where it gave
15, and the worst uncontended request over all twelve runs takes 10 cycles (``overflow`` and ``release``).

.. list-table::
   :header-rows: 1

   * - figure
     - before (3861c4f)
     - after (dc6efe8)
   * - ``fetch_latency_cycles``, every uncontended request
     - 15 (50 of 100 reads of a writing stream over 10)
     - 10
   * - ``sustained_mbps``
     - 1188.0
     - 1188.0
   * - partition lines, branches
     - 100%, 98.1%
     - 99.2%, 97.7%
   * - partition mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - top lines, branches
     - 99.7%, 98.6%
     - 99.5%, 98.7%
   * - top mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20

Surviving mutants stand as misses of the benches: ``new_prompt`` in u_retbuf (``!entry_valid[0]`` held at 1,
and inverted), which changes only the read-ahead of a request granted while another is queued, a case whose
start the specification leaves to the capture writes; the test-mode arm of ``keep_reset_n``; a block macro's
write enable seen only in the other macro's read data; and ``release_held`` in u_segment, as before. At the top
the survivors are ``outstanding < PROMPT_LEAD`` held at 1 in u_stream0's u_retbuf and ``head_prompt`` held at 0
in u_stream1's, of the same start rule, and ``mode == FLUSH`` held at 0 in the partition's ``busy``, which
differs only in a cycle of a flush that holds no word, block or drop of a capture reset.

Layout trial
------------

To judge the layout before the release run, the partition was built from the RTL of commit e81326f with the
committed flow (``make LEVEL=swa_stream NUM_THREADS=6 gds final-report eco-report abstract``, 30 minutes), the
sign-off command was run on it without ``--release``, and the top was built on its views through routing and
its final report. The figures are not a sign-off. The partition's sign-off gave:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail qualified/u_fifo.bank_word: scan_out[0] takes u_fifo.bank_word with no select, enable or clock gate ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.007282 ns (at least 0), cfg_enable to u_segment/enable_q$_DFF_PN0_/D
   SIGNOFF FAIL swa_stream (not signed off): 28 passed; failed: crossings, slack, rebuilt, record

The crossing entry of the FIFO words lost its list of destinations with the new read side, so the capture
domain's chain into ``scan_out`` fell under it. With the destinations named (packer, FIFO read side, segment)
``--only crossings`` passes 8 of 8 on the same database. The setup miss is the port register of ``cfg_enable``:
a hold delay cell (0.60 ns) and an input buffer ``sg13g2_buf_1`` driving 82 fF to ``enable_q`` take 1.07 ns
after the 7.76 ns input budget. The flow's partition ECO sizes only the drivers into the macros, so the release
run must size or move that buffer. ``rebuilt`` and ``record`` fail because the hand-off views and
``runs/signoff.csv`` are release 1.0.1's (synthesis 12,734 cells against 12,473, power 17.3 mW against 18.1).
DRC, LVS, antennas, routing, gatesim, electrical, IR drop (0.043%) and every other check pass. The flow's
report also lists four registers over the fanout limit of 8 (``u_segment/write_data[111]`` 13, three bits of
``u_crc/state`` 9), which the sign-off's electrical check passes.

.. list-table::
   :header-rows: 1

   * - level, stage
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - swa_stream, placement
     - 15,362
     - 0.000
     - 0.000
     - -0.417 (ideal clocks)
   * - swa_stream, final, slow
     - 69,178 with fill
     - -0.049
     - -0.049
     - +0.109
   * - swa_top, placement
     - 18,841
     - 0.000
     - 0.000
     - -0.444 (ideal clocks)
   * - swa_top, routed before its ECO stage, slow
     - 503,200 with fill
     - -0.475
     - -10.892
     - -0.174
   * - swa_top, routed before its ECO stage, fast
     - 
     - 0.000
     - 0.000
     - -0.082

The top's misses before its ECO stage are AHB-Lite inputs into ``u_ahb/read_select`` (``ahb_htrans[1]``,
``ahb_haddr[5]``, -0.48 to -0.43 ns), the kind that the ECO stage repaired in release 1.0 (:doc:`top_eco_repair`), and hold paths inside the command branch. The top's ECO stage then ran on the trial (``make LEVEL=swa_top
NUM_THREADS=8 eco eco-report``, 52 minutes) and left:

.. code-block:: text

   eco func slow_1p08V_125C: cells 503404, utilization 50.9%, WNS -0.438 ns, TNS -1.193 ns, worst hold 0.138 ns
   eco func fast_1p32V_m40C: cells 503404, utilization 50.9%, WNS 0.000 ns, TNS 0.000 ns, worst hold -0.072 ns

The worst setup path runs from ``ahb_hready`` into ``u_ahb/clone_1__2963_``, then ``ahb_haddr[5]`` into
``u_ahb/file_term[0]``, ``read_wait`` and ``read_select`` (-0.12 to -0.08 ns), and the hold misses are fetch
address inputs into ``u_router/req_addr`` (-0.07 ns). The address phase's refusal logic in u_ahb gained the
index ring's term and ``STATUS`` the ``busy`` bit. Run record *Build I: both levels from the design-fault
fixes* gives the causes of these misses, their fixes and the layout of both levels that followed.
