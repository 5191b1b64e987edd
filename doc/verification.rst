Verification
============

The design is verified against this specification from three sides. A transaction model predicts what the
ports must show, Murphi models check the command, completion and retirement protocol, and a self-checking
testbench drives ``swa_top`` on RTL and on netlists. Sign-off is the installed ``signoff`` command, and a few
project scripts cover the targets that it does not measure.

The transaction model and the testbench exist. The protocol models are being written, and most of the netlist
and layout checks below exist only as plans so far. Each section says which.

Transaction model
-----------------

``model/swa_model.sv`` is a SystemVerilog model of :doc:`interface`. Given the camera words of each stream, it
predicts the blocks (bytes, CRC, LBA, frame number, last flag, slot), the SQ commands, the index records and
commands, and the contents of the fetch window. The testbench scoreboard compares each fetched byte and each
command field against it, so the SLBA and NLB of data and index commands are checked in all runs (design
review, R11).

In the runs that let a stream's slots fill, the model also tracks slot releases from the completions that the
SSD model posts. A block that still has no free slot 64 words after its first word is taken to have overflowed
the FIFO, and its frame is predicted dropped whole. A release between 16 and 64 words after the first word
could go either way, so the testbench reports it as a scenario error rather than judge the design. The
release run is the exception: it reads ``STATUS.overflow`` while the frame is still on the port and tells the
model which way it went.

Protocol models
---------------

The command, completion and retirement protocol is model-checked in Murphi ahead of the RTL of u_cmd and u_cpl.
One model covers the messages at the smallest size at which requests collide, and one covers u_cpl's pipeline
cycle by cycle with its tag table. Both check ownership, data, order and deadlock. ``make model`` runs them
outside CI. Their findings, the decisions they forced and what each model leaves out are given in
:doc:`protocol_model`, and each counterexample becomes a check in one of the testbench runs.

Testbench
---------

The testbench (top ``swa_tb``, files in ``tb/``) holds the design once as ``dut``. It contains camera drivers,
an AHB-Lite master and an SSD model that creates its queues as software would, fetches commands and data through
the fetch port with 512-byte and 128-byte reads inside 4 KB pages, and completes commands out of order through
the completion port with phase bits. The camera clocks are genlocked, with their edges offset from the core
edges. Each run checks itself, has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.
``tests/run_bench.sh`` builds the bench once with Verilator and runs each of them.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - findings
   * - sustained
     - four cameras at full rate with whole-block frames, all blocks, commands and index records intact, no word
       lost, ``FIGURE sustained_mbps``
     - R5, R11
   * - fetch
     - all window regions, uncontended latency from each source, requests outside a readable region, free
       slots reading as zero. Last, streams 0 and 1 capture frames of one and two whole blocks at full rate
       while the SSD reads each block with 512-byte requests one at a time, so that at least 40 uncontended
       requests find their camera writing the other slot. Then every stream holds both slots with two 64-word
       frames whose completions are held, and a 10-word frame waits behind them in the FIFO. Each of the eight
       held blocks is read once, uncontended, and must give its first beat exactly 10 cycles after the request
       (7 nominal and 3 for the five beats read first)
     - R11
   * - short_frames
     - frames that end mid-block, each followed by the minimum blank, zero beats past the byte count, CRC over
       the valid bytes. Last, every stream sends a frame with line blanking: 65 lines of 5, 7, 9 or 11 words,
       each line but the last followed by 1, 2, ..., 8 cycles with ``camN_valid`` low in turn, and ``LINES``
       must read 65. An odd line moves the count of stored words by an odd step, so the port pauses at every
       position of the FIFO's pointers
     - R6, R11
   * - cam_reset
     - each capture reset alone in mid-traffic with the FIFO pointers apart, camera words in the first cycle
       after the reset, other streams unaffected, lost-frame count; after each reset the capture side discards
       through the next eof, and a stream enabled while its camera is between frames stores the next frame.
       Last, each stream gets a capture reset of one camera cycle in a blank while its last block is in flight,
       so its core clock runs. A frame of 8 words starts 4 cycles after the release and is lost, and the frame
       after it, which starts 12 cycles after the release, must be stored. Then the SSD holds the completions
       of two 64-word frames on streams 1 and 2, a short frame waits whole in the FIFO behind them, and the
       frame after it is cleared soon after its first word: by a capture reset of one camera period, 5 periods
       after that word, on stream 1 (``LOST`` must move by 2), and by clearing ``CTRL.enable[2]`` about 5
       camera cycles after it for 60 core cycles (``LOST`` must move by 1). On both, the frame stored after the
       completions must be numbered 3 above the second held frame. Last, with every stream cleared,
       ``rst_cam1_n`` is held low, ``CTRL`` is set to 0x10F 20 cycles later, cameras 0, 2 and 3 send a frame
       each and ``CTRL`` returns to 0x100 once their blocks have retired. ``STATUS.busy`` must read 0 within
       50 polls of the disable and in every read over the next 2,000 cycles, writes of ``LBA_BASE`` and
       ``LBA_BLOCKS`` of stream 1 must take, and the flush must send the open half, all with the reset still
       held. After the reset rises, stream 1 must store and index a frame at its new ring
     - R1, R11, S5
   * - core_reset
     - the core reset alone in mid-traffic with commands in flight and the SSD's next CQ entry at 20 (phase 1),
       an AHB access in the first cycle after ``rst_core_n`` rises, the CQ clear, and old completions delivered
       after the clear and before ``CTRL.run`` (one of them for entry 20 with CID 3), which must all be dropped.
       The queues are created again and the streams enabled half way through a frame, which is skipped, so the
       next frame is stored from its first word as frame 0. Once a new command holds tag 3, entries for no tag
       bring u_cpl's head to entry 20, and for 1,500 cycles no entry may be consumed and no block retire.
       Stream 3 is then cleared and set again while its camera is between frames, and stores the next frame
     - R1, R2, R7, R11, S1, S5
   * - wrap
     - CQ phase, SQ tail, LBA ring and index ring wrapping
     - R11
   * - errors
     - completions with error status, unknown tags, completions outside the CQ, refused and erroneous AHB-Lite
       transfers, and a frame dropped whole on every stream because its slots were still held
     - R11
   * - contention
     - four cameras at full rate while the SSD reads the 8 KB block of stream 0 as sixteen 512-byte requests
       with those of stream 1 queued right behind, checking the data, tag, last flag and count of every beat and
       that beats of a stream read come in consecutive cycles. Then frames of a full block and a four-word last
       block on all streams, each followed by exactly the minimum blank, completed short block first and one
       stream after another, with no overflow, no lost frame and every block intact
     - R5, R6, S2, S4
   * - overflow
     - completions held for 100 us while every stream captures a frame of four full blocks and a short one.
       Two blocks of that frame fill the slots, the FIFO overflows and the frame is dropped whole: both blocks
       are written and retired without the last flag, the partial block is never announced, ``LOST`` and
       ``STATUS.overflow`` are set, and the next frame is stored from its first word with the following frame
       number
     - S3
   * - pause
     - first, stream 2's LBA ring and the index ring of 5 take four blocks, each retired and followed by
       ``CTRL.flush``. Both rings are cut to 2 with the stream and ``CTRL.run`` clear, and the next two blocks and
       halves must take positions 0 and 1. Then ``CTRL.run`` is cleared after it has been set, with streams 0 and
       1 enabled. A short block of stream 0 and a full and a short block of stream 1 are announced and wait 600
       cycles with no SQ doorbell and no tag in flight. The command gate must stay open for them, so once
       ``CTRL.run`` is set again their three commands must be written within 400 cycles, and every block is
       then read, retired and indexed. Last, the stop sequence of :doc:`integration` runs once for each delay
       from 0 to 16 core cycles between the core edge after the camera edge that samples the eof of a 16-word
       frame and the address phase of the disable, with every transfer as early as the AHB-Lite master allows.
       When ``STATUS.busy`` first reads 0 the block must be written and retired, and when it reads 0 after the
       flush exactly one index half must have been sent with its record and completed. Then a record is left
       in an index half at position 1 of the ring of 2, ``CTRL.run`` is cleared and ``CTRL.flush`` closes the
       half, which must not be written for 200 cycles. Writes of ``IDX_BLOCKS`` (1) and ``IDX_BASE`` must get
       ERROR and keep their values, and once ``CTRL.run`` is set the half must go to ``IDX_BASE + 4``
     -
   * - release
     - stream 0 alone, its two slots held. In each trial a frame starts while both slots are held, on a camera
       edge less than 2 ns after a core edge, and the completion that frees the older slot is posted one core
       cycle later than in the trial before, from 36 cycles after the frame's first word on. The periods differ
       by 3.768 ns, so the slot frees at most one camera cycle later from trial to trial, and the first trial
       that overflows frees it in the camera cycle after the overflow. The run stops there, and must have had
       a trial without an overflow before it. The dropped frame counts in ``LOST`` and the next frame is stored
     - S3
   * - late_word
     - stream 0 alone. In each trial ``clk_cam0`` stops after the edge that registers the first word of a frame,
       ``CTRL.enable[0]`` is cleared, and the clock resumes so that the word reaches the core side of the FIFO in
       the last cycle of the disable drop's wait or in the first cycle of its flush, with ``rst_cam0_n`` falling
       in the next cycle or not at all. ``LOST`` must count the word of the wait's last cycle although the reset
       clears it, and the word of the flush's first cycle only without the reset. The frame stored after the
       trials must take the frame number that follows the two counted words
     -

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``sustained_mbps``
     - camera bytes accepted per microsecond over whole camera periods, printed only when no word was lost and
       every block reached the SSD model intact
     - at least 1,188
   * - ``fetch_latency_cycles``
     - longest latency of an uncontended request, from the cycle in which it is accepted to its first beat
     - at most 10

A request is taken as uncontended when the SSD model has no earlier request outstanding and the last beat of the
one before has arrived. Every run holds such requests to 10 cycles and prints the figure, whether or not the
stream's camera is writing. A request to a stream that was read in the 8 cycles before, and whose camera has sent
no word for 2 us, must take exactly 7 cycles, because its FIFO is taken to be empty. That does not hold while both
slots are held and a frame waits in the FIFO (10 cycles), so the held-slot reads of the fetch run leave more than
8 cycles between requests. No run makes a request within a few cycles of a slot release that restarts a stopped
write path, where the design misses the bound (:doc:`interface`, section Latency), so the figure does not show
that miss. At the end of every run ``STATUS.busy`` must be set if any ``CTRL.enable`` bit is.

The fetch run also holds SQ and index reads to the latency that :doc:`interface`, section Latency, gives for the
command branch's idle count, at a point where no command has been issued, no camera runs and no flush is
pending. The SSD model takes the branch's last busy cycle from the ports (``cpl_valid`` high, or an SQ or index
read from its acceptance to its last beat) and does not judge a count within 2 cycles of 8 or 16. An SQ read
made more than 300 cycles after any such activity, and an index read made more than 40 cycles after that read's
last beat, must each take exactly 9 cycles. A completion outside the CQ is then taken and dropped, which marks
the last busy cycle at the port. An SQ and an index read accepted 4 cycles after it must take exactly 7 cycles,
and a pair accepted 12 cycles after another such completion exactly 8. The run fails unless two reads fall in
each case.

Hand-made faults are given to ``tests/run_bench.sh`` with ``--swap``. The first four, kept in ``tests/cases/``,
were run on the partition bench only, on commit f8b3c6b, and the router's fault, kept in ``tests/faults/``, on
the top's bench, on commit ffd140e, with these results:

.. list-table::
   :header-rows: 1

   * - fault
     - what it does
     - runs that fail
   * - ``swa_segment_late_flush.patch`` (``rtl/swa_segment.sv``)
     - the flush after a capture reset waits out the 16-cycle stop timer
     - cam_reset, which does not end within its 2 ms watchdog
   * - ``swa_cap_marker_when_full.patch`` (``rtl/swa_cap.sv``)
     - the abort marker is written only into a full FIFO
     - overflow (the frame after the overflow numbered one high), release (no frame stored after its
       overflow, ``sts_busy`` held) and cam_reset_window
   * - ``swa_packer_pop_while_discarding.patch`` (``rtl/swa_packer.sv``)
     - the packer pops a word whenever the segment discards, whether or not the FIFO shows one. The segment's
       discard is now high whenever it is not processing, idle included
     - all twelve, from the first block of each run
   * - ``swa_stream_write_slot_at_capture_reset.patch`` (``rtl/swa_stream.sv``)
     - a capture write goes to the other slot while ``cam_live`` is low
     - cam_reset_read (``beat 76 of slot 1`` wrong) and cam_reset_window (``beat 511 of slot 1`` wrong)
   * - ``router_cmd_busy_and.patch`` (``rtl/swa_router.sv``)
     - an SQ or index request counts as command branch activity only once it is in the router's queue, so the
       command branch wakes one cycle later
     - fetch, whose first error is the SQ read made more than 300 idle cycles after any activity taking 10
       cycles against 9. The index read after it also takes 10, and both reads 12 cycles after a completion
       take 9 against 8. The other eleven runs pass

The packer's fault no longer isolates the late word of a disable flush, so it does not show that late_word is
needed. The top's runs were not repeated with any of the four.

The top's sign-off configuration plants ``tests/faults/router_cmd_busy_and.patch`` as a fault that its bench
must catch, and ``make ci`` runs the ``faults`` check on the top.

The partition's sign-off configuration plants ``tests/faults/fifo_pointer_binary_bit.patch`` as a fault that its
design bench must catch, which is now the partition bench (see Partition bench). The top's bench catches it too.
It sends bit 0 of the FIFO write pointer's binary count across the clock crossing in place of the Gray bit, so the
core side sees the write pointer ``w`` as ``w`` with its bit 0 inverted whenever ``w`` is 2 or 3 modulo 4.
Simulated on a patched copy with a monitor of the FIFO's pointers, that gives three conditions:

* a pause of the camera's writes with ``w`` at 2 modulo 4, once the core side has caught up, makes it read
  the stale entry ``w``, which then stands as an extra word ahead of the next word written. The bench sees it
  only if a word follows the pause;
* a stop with ``w`` at 3 modulo 4 holds the last word in the FIFO until the next write. Between frames this
  only closes the block late, which nothing bounds, but if no word follows, the frame's last block is never
  announced;
* while writes go on, a core side that has caught up can see ``w`` at 2 modulo 4 long enough to read entry
  ``w``. When ``w`` moves on to 3 modulo 4, the pointer that it sees steps back by one, its read pointer stands
  one past it, and it reads on through stale entries. This depends on the phase of the two clocks: a frame of
  7 words after the lead-in did it at its second step to 3 modulo 4, a frame of 3 words did not.

Before commit f2d7d2b every run of the top's bench paused at 2 modulo 4 only after its last frame and stopped at 3
modulo 4 only between frames, so the bench passed with the fault, and it stood in ``signoff/pending``. On stream 0
alone, a frame of 2, 6, 10 or 66 words followed by the minimum blank and a frame of 300 words failed, and so did
frames of 3, 11 or 67 words, since the frame of 300 words after them then stopped at 3 modulo 4. Frames of 1, 4, 5
or 8 words passed. A frame of 65 lines of 5 words failed by its gaps alone, with gaps of 1 cycle, of 2 cycles or
of 1 to 8 cycles, while one of 81 lines of 4 words, whose gaps all fall at 0 modulo 4, passed. The short_frames
run now pauses at 2 modulo 4 after a frame and before another on streams 0, 1 and 2, pauses at every pointer value
in the gaps of its last frame on all four streams, and stops at 3 modulo 4 on streams 0 and 2. With the patch it
fails in the SSD model's checks of the commands and beats and in the drain, and every other run passes. Line
blanking is legal on the capture port, where ``camN_valid`` qualifies each word and a frame is the words up to its
``eof``.

``signoff run signoff/swa_stream.toml --only faults`` on commit f2d7d2b, while the top's bench was still the
partition's design bench, reports the fault caught by the bench run short_frames, whose first error is the SSD
model finding a command of stream 1 for which no block waits. The patched bench passes its other 14 items. The
crossings faults were not judged in that run, because the build folder held no layout of the partition for their
run without the fault.

The sustained run also gives the switching activity for the top's power checks. ``signoff`` runs the bench
itself, at most twelve runs, with the runs above as its list.

Partition bench
---------------

The partition has a bench of its own (top ``swa_stream_tb``, file ``tests/swa_stream_tb.sv``), which is its
design bench in sign-off. It holds one ``swa_stream`` as ``dut`` and plays the camera, u_cmd, the router and
u_cpl at its pins. The same transaction model as the top's bench predicts every block from the camera words
that the capture side stores. Blocks are taken with a one-cycle ``blk_ready`` pulse 0 to 12 cycles after they
are announced, read back as whole LBAs in requests inside each 256-beat half, and released in order unless a
run holds the releases back. The router's side keeps two credits and grants each request at the earliest edge
that the rule in :doc:`interface` allows. Every input is driven from time 0, and no output is judged before the
core reset has been seen low, so the runs also pass on netlists started from random or all-ones contents.

Every run checks the following:

* each announcement, its handshake timing and its fields, and in every cycle with ``blk_valid`` low that the
  fields still show the last block taken, or zero after a core reset until the next announcement;
* each beat against the model, beats past the byte count and beats of free slots as zero, ``rd_last`` on the
  last beat, bursts without a gap that start no sooner than two cycles after their grant, and ``rd_data``
  holding the last beat sent between bursts;
* ``rd_req_ready`` low while two requests are held and high whenever the queue has room, allowing one cycle
  either way for the port registers;
* in the phases where the FIFO is surely empty, a first beat exactly 5 cycles after a request that arrives
  with its grant and finds no other request held;
* ``sts_active`` high from 3 to 30 camera cycles after a word and low from 38 cycles on;
* at the end, every block closed by the model announced, and ``sts_busy``, ``sts_overflow``,
  ``sts_lost_frames`` and ``sts_lines`` as the model predicts.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - sustained
     - whole-block frames at the camera's full rate, six blocks in four frames, read with 32-beat requests as
       the SSD reads them and released in order. The LBA ring of five wraps, and its LBAs carry into bit 28.
       The stream always has a free slot, so every lone request, granted as it arrives, must give its first
       beat at most 8 cycles after the request (5 nominal and 3 for the five beats read first).
       Its activity gives the partition's power figures: 18.1 mW at the typical corner and a static IR drop of
       0.042% in ``signoff run --only power,ir`` on commit 58ce8d8 (``build/signoff/pw2``), where the top's
       sustained run gave 14.2 mW. The camera sends at full rate for
       165 us of this run's 172 us, and for 110 us of the top's 149 us, which accounts for the ratio
   * - read_port
     - two requests held without a grant, a request granted as it arrives, single beats on both sides of a
       half, three blocks read while the next one is captured (a whole-block frame, then a full and a short
       block on a ring of two), both slots zero again after their release, and a core reset that holds
       ``rd_req_ready``, ``rd_valid`` and ``blk_valid`` low and clears ``rd_data``
   * - reads
     - requests of every length from 1 to 32 and of 0 (taken as 32) from a full and a short block while a
       frame of 24 words waits in the FIFO for a slot, then from the short block while that frame is written
       into the freed slot and the next slot is still held, then from a released slot as zero with the
       uncontended latency. While both slots are held and the frame waits, eight lone requests of 5, 14, 23
       and 32 beats, in each slot, are granted as they arrive and must give their first beat exactly 8 cycles
       after the request (5 nominal and 3). Last, the first two beats of a block being filled, in each slot,
       must read as written once 40 words of it are stored
   * - short_frames
     - frames of 2, 300, 7, 66, 2,049, 10 and 325 words with odd line lengths, each followed by the minimum
       blank, on a ring of three. The last has 65 lines of 5 words with gaps of 1 to 8 cycles between lines,
       and ``LINES`` must read 65. The FIFO's write pointer pauses at 2 modulo 4 after the frames of 2, 300
       and 10 words, pauses at every value in the line gaps and stops at 3 modulo 4
   * - cam_reset
     - a capture reset of 3 camera cycles 600 words into a frame, which is counted in ``LOST`` and dropped
       through its eof, with the next frame stored under the following number. A reset of 2 cycles between
       frames counts nothing, and the 8-word frame after it is lost because its start was not seen. After a
       reset of one cycle, an 8-word frame that starts 4 cycles after the rise is lost and a frame that starts
       12 cycles after the rise is stored. Last, ``clk_cam`` stops, once between frames and once with two
       words of a 300-word frame in the FIFO and a third in the input register, and ``rst_cam_n`` is low for
       200 ns. ``sts_busy`` must fall within 100 core cycles and stay low for 2,000 with the clock stopped, and
       ``LOST`` must count the cut frame. When the clock runs again no word of that frame may be stored, and
       the next frames are stored under the following numbers. Last, once every earlier drop has ended,
       ``rst_cam_n`` is held low, ``cfg_enable`` is set for 40 cycles and cleared, and ``sts_busy``
       must be low from 24 cycles after the disable for 2,000 cycles with the reset still held. After the
       release the stream must store and announce a frame
   * - cam_reset_read
     - the block of slot 1 held and read back in 32-beat requests while a frame of 1,000 words is written into
       slot 0. In the fourth burst of each read a capture reset falls at beat 3, 11, 19 or 27, and 1.2, 2.5,
       3.7, 6.0, 7.3 or 8.5 ns after a core edge (24 resets), with both of its edges at least 1 ns from every
       edge of either clock. Every beat of the held block, which is read once more after the resets, and
       ``LOST`` after each reset are checked, and the next frame is stored in both slots under the following
       number. A simulation cannot show a clear inside a setup window. The FIFO level is not seen at the pins,
       and a copy of the bench with a probe of it, which was not kept, found 8 to 15 words at the 24 resets
   * - core_reset
     - the core reset 2,100 words into a frame of 3,000 while the block before it is being read. Counts, block
       fields and ``rd_data`` are cleared, the stream is enabled again in the same frame, which is skipped, and
       the next frame is stored as frame 0 in slot 0 at the ring's base
   * - ring
     - whole-block frames on a ring of five (four blocks), then, each time with the stream disabled and no
       block held, on rings of two (three blocks), four (two) and three (three). A block that finds the ring
       position at or past the new length takes position 0, so the positions must be 0 to 3, then 0, 1, 0,
       then 1, 2, and 0, 1, 2. Each LBA is checked at its announcement and listed at the end
   * - overflow
     - both slots held while a frame of three full blocks and 500 words arrives. The frame is dropped whole:
       its second block is written without the last flag, its partial block is never announced,
       ``sts_overflow`` is set and ``LOST`` counts one. The newer slot is released first, and no block may be
       announced until the older one is released too. The next frame is stored as frame 2. Last, with the
       stream disabled, ``test_mode`` is raised and the core reset applied while the camera sends, which
       bypasses the reset synchronizers. ``sts_active`` and ``sts_overflow`` must be low while ``rst_core_n``
       is, and ``sts_busy`` and ``sts_overflow`` for 200 cycles after it. The run then returns to functional
       mode
   * - release
     - the older slot is released one core cycle later in each trial, from 36 core cycles after the first word
       of a 300-word frame that waits for it, until a trial overflows. ``sts_overflow`` is read while the frame
       is still on the port and settles the model. The held releases then go out newest first, and the next
       frame is stored
   * - flush
     - the stream disabled 500 words into a frame (counted), disabled between frames (not counted), enabled
       in a frame (skipped), and disabled in a frame with a capture reset 5 cycles later, inside the 16-cycle
       wait, which ends the wait and counts the frame once. Then four late-word trials: ``clk_cam`` stops
       after the edge that registers a frame's first word, ``cfg_enable`` falls, and the clock resumes so
       that the word reaches the core side in the last cycle of the disable wait, in the first cycle of the
       flush, or after the flush. ``LOST`` must count the first with a capture reset in the second flush
       cycle, the second only without that reset, and the third never. The frame stored last must take the
       number that follows the counted words
   * - cam_reset_window
     - 59 single cases, each printed as a table row with the move of ``LOST`` and the next stored frame's
       number: a capture reset 0 to 8 core cycles after the camera edge that writes a frame's first word, at
       four lags of that edge behind a core edge (36), in the last wait cycle and the first flush cycles of a
       disable with the camera clock stopped (7), and 0 to 3 core cycles into a frame that follows a one-block
       frame at once (16). Then 19 double cases. In each, both slots are held by
       two frames of 64 words and a frame of 1 to 12 words waits whole in the FIFO for a block time. The frame
       after it is cleared by a capture reset of one camera period that falls 5 camera periods and 1.0 to
       11.6 ns after its first word (5 cases), by a disable 4 to 8 camera cycles after its first word that is
       set again 60 core cycles later (12 cases, one for each length of the waiting frame), or by an overflow
       and a capture reset 10 or 40 camera cycles after ``sts_overflow`` rises (2 cases). Both frames must take
       a number, and ``LOST`` must move by two, or by one after the disable

``tests/run_bench.sh --design designs/swa_stream.json`` builds and runs it outside sign-off. On commit 84a422d
its twelve runs take 6.7 s together, the longest being cam_reset_window at 3.8 s. The nine runs of
commit 06e77b0 took 3.5 s in sign-off, the longest being release at 0.9 s. With
``tests/faults/fifo_pointer_binary_bit.patch`` applied to a copy of the sources of commit 06e77b0,
``signoff run --only bench`` (run folder ``build/signoff/fault2``) fails short_frames, whose first error is a
block of 1,200 bytes with the wrong CRC, and flush, whose first error is a block 4 bytes short. The other seven
runs pass.

u_cmd reads the block fields only while ``blk_valid`` is high, and the router's own credits keep it from
depending on ``rd_req_ready``. The top's bench cannot check these pins, because the sign-off command's design
check fails a bench that reaches inside the design (item ``bench/inside``). With
``tests/cases/swa_retbuf_ready_high.patch`` applied to ``rtl/swa_retbuf.sv``, which holds ``rd_req_ready`` high,
every run fails, because each of them holds two requests while it reads a block.

Mutants and coverage
--------------------

Both are ``signoff`` checks on the RTL with the design's own bench. The mutant check draws single-bit faults over
all modules and over control logic, and a surviving mutant is answered with a better test. The coverage check
counts lines and branches.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - all
     - control
     - bar
   * - ``swa_stream``, partition bench
     - 28 of 30 (one equivalent)
     - 19 of 20
     - 26 of 30, 14 of 20
   * - ``swa_top``
     - 29 of 30
     - 19 of 20 (one equivalent)
     - 26 of 30, 14 of 20

The figures come from ``signoff run --only design,bench,coverage,mutants`` on commit cce954a, which also gave
coverage of 99.2% of lines and 99.1% of branches in the partition and 99.5% and 98.7% at the top, with
``bench_max_fetch_latency_cycles`` 10 and ``bench_sustained_mbps`` 1188. The partition's own bench is its
design bench, so the same figures bind at a release. The sign-off runs of build J and build X, the release
runs of commits 0619578 and f919b0e, gave the same mutant and coverage figures.

Three mutants of the partition survive, within both bars:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``we`` of one block macro held low in ``~we`` (all)
     - the macro's read enable then stays high during a write, which the kit's model treats as write-through.
       No beat samples the macro output in the cycle after a write, so nothing changes at the ports
   * - ``!entry_valid[0]`` held at one in ``new_prompt`` of u_retbuf (all)
     - it differs only for a request granted in the cycle in which the burst before sends its last beat. The
       router grants a partition's next request at the earliest one cycle after that, so no legal input reaches
       the difference. A bench that granted one cycle early showed it (11 cycles against 8 from the grant)
   * - ``slot_held[rel_slot_q]`` held at one in ``release_held`` (control)
     - a release then also clears the limit of a slot that holds no announced block. u_cpl releases only
       slots whose block it has retired, and :doc:`interface` does not define a release of any other slot

At the top, two survive. ``outstanding < PROMPT_LEAD`` held at one in u_stream0's u_retbuf lets the sixth
read-ahead beat of a request granted on arrival take the macro ahead of a waiting capture write, which moves
that write by one cycle and leaves every beat and its timing as before. ``mode == FLUSH`` held at zero in the
partition's ``busy`` lets ``sts_busy`` fall one cycle earlier at the end of a drop, and :doc:`interface` gives
no cycle count for that end. The inverted ``!entry_valid[0]``, ``head_prompt`` held at zero and the
``test_mode`` arm of ``keep_reset_n`` are caught by the held-slot reads (partition reads, top fetch) and by
the test-mode reset at the end of the partition's overflow run.

The two branches left out in the partition are the ``reset_open`` arms in ``swa_segment``, which no run has
reached yet.

The capture-reset rule of :doc:`interface` is tested at both levels without history. In the partition bench,
cam_reset_window resets at each core-cycle offset after a frame's first word, in a disable's wait and flush,
after a one-block frame and with both slots held, and checks ``LOST`` and the next frame number in each case.
cam_reset_read resets during read bursts and checks every beat of the held block, flush checks the late words
of a disable with and without a reset, and cam_reset checks a stopped capture clock with the reset, where
``sts_busy`` must fall. At the top, cam_reset and late_word check the same rules through ``LOST``, the index
records and the stored frames. :doc:`eco` keeps the ECO's own files.

Gate-level simulation and equivalence
-------------------------------------

``signoff`` repeats each run on the synthesized and the final netlist of each level, from random and all-ones
starts, with ``scan_en`` and ``test_mode`` held low. It proves the final netlist equal to the synthesized one and
matches it to the RTL. Both checks run in every full sign-off run of each level, on its ECO netlist.

The partition bench's nine runs pass on the partition's synthesized netlist and on its ECO netlist, each from
three random starts and from all ones, in ``signoff run --only gatesim -j 3`` on commit 06e77b0 (run folder
``build/signoff/gs2``, 18 of 18 items).

Trace comparison
----------------

The sustained run is compared port by port in every core cycle between the IHP final netlists and a sky130
reference netlist synthesized from the same RTL (``make trace``). The workload, clocks, ports, bad inputs and
last result are given in :doc:`trace`.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
     - status
   * - floorplan and scan check (``tests/floorplan_check.tcl``)
     - utilization, macro halos and orientation, pin sides and order, routing layers, test pin of each clock
       gate
     - :doc:`floorplan`
     - run in CI on the partition
   * - cell count (``make count-cells``)
     - cells of each level at global placement and in the final database, and the cells added after
       placement by kind
     - placed total within 10% of the size table's (:doc:`architecture`, section Sizes), final total reported
       against its planned final count
     - passes, 80,219 placed (+4.2% against 77,000), 101,834 final
   * - flat timing (``make flat-timing``)
     - setup at slow, hold at slow and fast, across both levels in one session in both modes, from each
       level's final netlist and parasitics
     - no negative slack
     - passes, setup +0.182 ns in func at slow, hold +0.012 ns at fast
   * - skew and insertion (``make skew``)
     - insertion delay from ``clk_core`` to the top's registers and to each partition pin, from the pin to the
       partition's registers, and skew over all core registers of both levels, at slow and fast
     - 5.1 ns, 2.5 ns, 2.6 ns, 0.7 ns (:doc:`clocking`)
     - passes, skew 0.656 ns at slow and 0.305 ns at fast; insertion 4.255, 2.288 and 1.794 ns at slow
   * - idle power (``make idle-power``)
     - standard-cell power in idle against the sustained workload, same method and corner
     - 15%
     - passes, 12.1% (estimate, typical corner)
   * - scan shift (``make scan-shift``)
     - a pattern shifted through each chain of both levels in mode shift
     - each bit out as shifted in
     - passes, 10 chains in the partition and 48 at the top
   * - four-state simulation (``make four-state four-state-netlist``)
     - a short Icarus run from reset with all registers unknown
     - no control output unknown after reset
     - passes on RTL and on the final netlists
   * - trace (``make trace``)
     - the sustained workload on the IHP final netlists and the sky130 reference netlist, both without delays
     - every port equal in every cycle
     - passes, 15,330 cycles

The figures come from ``make -k scripts`` inside build X, the release run of commit f919b0e (run record *Build
X: release 1.2*). The cell count takes each level's ``5_place.odb`` for the cells at
global placement and names every later cell by the instance name or cell that its stage gives it, such as
``clkbuf_`` and ``clkload`` from the clock tree builder, ``clkdelay`` and ``clkbalance`` for balance delay,
``hold``, ``holdmiss`` and ``scanhold`` for hold repair and ``ANTENNA_``, ``partition_diode_``, ``macro_diode_``
and ``port_diode_`` for diodes. A cell that no stage names fails the
count.

The flow's SPEF and the sign-off command's extraction use the same rules and via resistances. The sign-off
command then scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one and keeps the
resistance, so the flat timing and skew scripts read a copy of each level's SPEF with its capacitance unit
scaled the same way. A corner whose SPEF is missing or
already scaled fails the script, and so does a loaded net without parasitics. Parasitics are estimated from
placement only when ``SCRIPTS_STAGE`` names a stage before routing (``FLAT_ESTIMATE=1`` for flat timing), and
the result is then marked as an estimate.

The clock tree builder names a gate's clone after a name of the hierarchy (``clone_1_u_ahb/_2256_``), which
puts a slash into a name of the top module. Read from the database, the SPEF reader takes that slash for a
divider and leaves the clone and its clock net without parasitics, so the skew script escapes such names in
the database and in the SPEF alike. The flat timing script reads the netlists, in which the name is one
escaped identifier.

Each script must fail when it cannot run, and must be seen to fail once on a bad input kept in
``tests/cases/``. ``make scripts`` runs them all, and ``make scripts-fails`` runs each on its bad input.

Sign-off
--------

``signoff run signoff/swa_stream.toml`` signs off the partition and ``signoff run signoff/swa_top.toml`` the top,
which needs a passing run of the partition on the same GDS and RTL. Each run checks the bench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing in both modes at the slow and fast corners with extracted
parasitics, electrical limits, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The size
check allows synthesized cells up to 1.5 times the locked figure of each level (30,000 for the partition and
34,000 for the top).

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on every landing, ``signoff run --early`` on each level's placed
database or synthesized netlist, and the partition flow through global placement. ``make signoff`` rebuilds
all levels from a clean checkout to GDS and runs ``signoff`` and the project scripts. It takes hours and runs
outside CI. Until one such run passes at all levels, each miss stands in ``signoff/pending`` with its figure.

``make signoff`` with ``--release`` from a clean checkout of commit f919b0e (build X, run record *Build X:
release 1.2*) ended with status 0: SIGNOFF PASS at both levels and every own script passing. The README gives
its figures, and ``signoff/pending`` holds the one row that stays open, CI's early run.
