Protocol models
===============

The command, completion and retirement protocol of :doc:`interface` is checked by two Murphi models in
``model/``. ``swa_messages.m`` follows the messages between the streams, u_cmd, u_cpl, u_index and the SSD, and
takes each message as one step. ``swa_cpl_pipe.m`` follows u_cpl clock by clock, with the CQ macro, the poll
pipeline, the tag table, retirement and the index record write, while u_cmd, software and the SSD act in each
cycle as its environment. Both are written for the Rumur model checker (Debian package ``rumur``), and
``make model`` generates, compiles (``cc -O2 -mcx16``) and runs them on four threads with a limit of 300 s each.

Sizes
-----

The models are cut to the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - ``swa_messages``
     - ``swa_cpl_pipe``
   * - streams, slots per stream
     - 4, 2
     - 2, 2
     - 2, 2
   * - tags
     - 16
     - 3
     - 3
   * - CQ entries (rows)
     - 128 (256)
     - 4
     - 4 (8)
   * - SQ entries
     - 64
     - 4
     - not modelled
   * - index halves, records per half
     - 2, 128
     - 2, 2
     - 2, 2
   * - unknown CIDs
     - any
     - one per run, 16 or more
     - none

Tags in both models, and streams in ``swa_messages``, are Murphi scalarsets, so states that differ only in their
numbering are stored once. u_cmd may take any free tag. ``swa_messages`` tells the blocks in one slot apart by a
block number modulo 4, while ``swa_cpl_pipe`` identifies a block by its stream and slot and relies on the
ownership check at capture to catch a reused slot.

Properties
----------

A message that its receiver does not expect stops the run with an assertion, and so does every property below.

.. list-table::
   :header-rows: 1

   * - property
     - check
     - model
   * - ownership
     - capture writes a slot only while no tag, SQ entry or SSD command names it. The SSD reads a slot only while
       its block is announced and unreleased, and an index half only while its command is in flight. A tag is
       held by one command at a time, and the SSD never holds two commands with one CID. An SQ entry is never
       written before the SSD has fetched it, and the SQ tail never reaches the SSD's head.
     - both
   * - data
     - the SSD reads the block that its command names, not a later block in the same slot. An index record is
       never written into a half that is waiting for or in its command.
     - both
   * - order
     - blocks retire and their index records are written in announcement order within each stream. Index halves
       are issued in the order in which they closed. Every CQ entry taken was posted by the SSD and not taken
       before, with the expected phase across the wrap, and no entry is taken before its first row is written.
     - both
   * - stale completions
     - after a core reset no entry posted for a command from before the reset is taken.
     - ``swa_cpl_pipe``
   * - deadlock
     - from every reachable state, the state with every slot free and every tag free can be reached. A state with
       no move that changes it is an error.
     - both

With core resets allowed, a reset reaches the idle state from anywhere, so the deadlock check of
``swa_cpl_pipe`` is made in a second run with ``RESETS`` set to 0. The first run checks every other property with
a core reset possible in any cycle.

Results
-------

Measured with Rumur 2025.02.02 on four threads. Times vary by a few seconds from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``swa_messages``
     - 7,288,032
     - 35,397,616
     - 169 s
     - no error
   * - ``swa_cpl_pipe``
     - 1,498,999
     - 8,330,474
     - 27 s
     - no error
   * - ``swa_cpl_pipe`` with ``RESETS`` 0
     - 1,495,009
     - 6,823,015
     - 172 s
     - no error

``make model`` also applies each patch in ``tests/cases/model_*.patch`` to a copy of its model. Each patch
undoes one of the decisions below, and the run must then fail with the error named on the patch's ``expect:``
line. All six fail within a second.

Decisions
---------

The models needed the following rules, which are not in :doc:`interface` or not stated precisely enough there.
Each was forced by the counterexample named with it.

.. list-table::
   :header-rows: 1

   * - rule
     - unit
     - scenario
   * - When both index halves wait for commands, the half that closed first is issued first.
     - u_cmd
     - 1
   * - A closed index half gets the next free tag before any block.
     - u_cmd
     - 2
   * - The unknown-tag check is a diagnostic. A CID that names a free tag is counted only if no command takes
       that tag before the entry is consumed, so the SSD must return only CIDs that it fetched.
     - u_cpl
     - 3
   * - A poll result is compared only if it was read at the current head. Reads issued before the head advanced
       are dropped.
     - u_cpl
     - 4
   * - After a core reset, u_cpl takes every ``cpl_`` entry and drops it, without writing the CQ, polling or
       ringing a doorbell, until ``CTRL.run`` is set. Software sets ``CTRL.run`` only after the I/O queues have
       been deleted and created again.
     - u_cpl
     - 5
   * - A record write waits until the current half is open, so a record whose retirement began in the cycle of a
       flush goes to the next half.
     - u_cpl, u_index
     - 6

The models also fix the following, with no counterexample against the alternative:

* u_cpl polls in every cycle in which the CQ macro is free, and an accepted entry's two rows take the macro in
  the two cycles after it is accepted, row 2k first.
* A retirement copies the record into u_cpl's record register, frees the tag and sends the slot release in one
  cycle. The next retirement waits until the record is written.
* u_cmd never reads the SQ head from dword 2 of the completion entry. The SQ stays safe because every command
  holds a tag until it retires and there are fewer tags than SQ entries (16 against 64, 3 against 4 in the
  model). The same bound keeps the SSD from finding the CQ full for long (16 against 128).
* The deadlock of scenario 2 needs more commands than tags. The design's 16 tags cover its 8 data and 2 index
  commands, so the rule only matters if the tag count is ever cut.

What the models leave out
-------------------------

``swa_messages`` has no core reset, which ``swa_cpl_pipe`` covers. The SSD sees each doorbell at once, since a
later doorbell only removes behaviour. A data read is one step before the completion, the fetch queue and its
response order are not modelled, and a completion status is reduced to whether the command may complete without
reading its data. Capture closes a block into a free slot in one step, and ``cpl_`` entries outside the CQ are
not modelled.

``swa_cpl_pipe`` has no SQ: a command reaches the SSD in the cycle in which u_cmd issues it, and u_cmd may issue
one command every cycle, which is faster than its eight SQ rows allow. Retirement gives stream 0 priority over
stream 1. Fetch reads of the index memory are an input that stalls the record write. The SSD sees the CQ head
doorbell one cycle after u_cpl registers it, commands from before a core reset only complete with an error and
read no data, and no unknown CID is posted. The deadlock check is made only without core resets.

Neither model covers the fetch port's return order, the partitions' read-ahead, or the AHB-Lite registers other
than ``CTRL.run`` and ``CTRL.flush``.

Scenarios
---------

Each scenario is the counterexample that forced a decision, written so that a testbench can repeat it on the
design.

1. Index halves issued out of ring order (testbench run wrap)

   1. Two blocks of one stream are announced, commanded and completed.
   2. The first retires, and its record is the first in half 0.
   3. ``CTRL.flush`` is written while u_cmd is writing a data command, so half 0 closes and waits.
   4. The second block retires into half 1, and ``CTRL.flush`` is written again, so half 1 closes as well.
   5. u_cmd issues both index commands. Half 0 must be issued first, at the lower index LBA. Issued the other
      way round, the index ring holds the second record ahead of the first.

2. Tag wait against index space (not reachable with 16 tags)

   1. Three blocks hold all three tags.
   2. The oldest completes and retires into half 0, and u_cmd gives its tag to a new block.
   3. ``CTRL.flush`` closes half 0, which needs a tag and finds none.
   4. Another block retires into half 1, and its tag again goes to a block.
   5. ``CTRL.flush`` closes half 1.
   6. Every tag is held by a complete block that cannot retire while both halves wait, and neither half can get a
      tag. Nothing moves again. The testbench checks the rule instead: after a half closes, the next command
      written into the SQ is its index command.

3. Unknown CID reused before it is consumed (testbench run errors)

   1. The SSD posts a completion whose CID names tag 2 while tag 2 is free.
   2. Before u_cpl reaches the entry, u_cmd issues a block command with tag 2.
   3. u_cpl takes the entry as that command's completion, and the block retires and releases its slot before
      the SSD has read the command or the data.

   The testbench posts unknown CIDs of 16 or more, and CIDs of free tags only while no block is waiting for a tag,
   and checks ``ERRORS.unknown_tag`` for each.

4. Poll result from an earlier head (testbench runs sustained and wrap)

   1. The CQ is empty, with head 0 and expected phase 1, and u_cpl reads entry 0 in every free macro cycle.
   2. The SSD writes one completion into entry 0.
   3. Reads of entry 0 issued in two consecutive cycles both return phase 1.
   4. The first result is consumed, the head moves to 1 and the CQ head doorbell carries 1.
   5. The second result reaches the compare stage a cycle later and matches again. Taken, it consumes entry 0 a
      second time, the doorbell carries 2 with one entry posted, and the completion that the SSD writes next into
      entry 1 is skipped. The testbench checks one CQ head doorbell per posted entry, never past the SSD's tail,
      and ``ERRORS.unknown_tag`` at 0 in a clean run.

5. Stale completion after core reset (testbench run core_reset)

   1. One command is in flight, and the SSD holds its completion for CQ entry 0, phase 1, on ``cpl_``.
   2. ``rst_core_n`` is asserted before the entry is taken.
   3. After the internal core reset ends, u_cpl clears the CQ with ``cpl_ready`` low, and the entry waits.
   4. ``cpl_ready`` rises and the entry is written into entry 0.
   5. u_cpl, at head 0 with expected phase 1, takes it. The CQ head doorbell then carries 1 to a queue that
      software is about to delete, and after the queues are created again the SSD writes its first completion
      into entry 0 while u_cpl waits at entry 1. Had a new command been given the old tag first, it would have
      completed before its data was read.

   The testbench holds ``cpl_valid`` through the reset and the clear, and checks that no CQ head doorbell is
   rung and no error is counted before ``CTRL.run`` is set, and that the first block after it retires.

6. Flush while a record waits (testbench run wrap)

   1. Half 1 is in its command, and half 0 is current with one record.
   2. A block's retirement begins, and in the same cycle ``CTRL.flush`` is written.
   3. Half 0 closes with its one record, and the current half becomes half 1.
   4. The record, written in the next cycle, lands in half 1 while the SSD may be reading it. The testbench
      writes ``CTRL.flush`` in each cycle of a window around a retirement, with the other half's command in
      flight, and checks that every index half read by the SSD matches the records of its command.
