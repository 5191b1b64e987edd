Release notes
=============

Release 1.2 is commit f919b0e. ``make signoff`` with ``--release`` ran from a clean checkout of that commit with
an empty build folder (build X, run record *Build X: release 1.2*) and ended with status 0 in 156 minutes: both
levels give SIGNOFF PASS under ``--release``, compared with ``runs/signoff.csv`` in the same run, every own
script passes, the stricter antenna deck included, and the views in ``handoff/`` are those it rebuilt. The
README, sections Open and Release 1.2, gives what stays open.

Release 1.2
-----------

The changes below are those of release 1.2 against release 1.1. Their layouts were first made in build K (run
record *Build K: the held capture reset*) and builds L to W (run records *Builds L to N: useful skew at the
AHB-Lite front end*, *Builds O to S: make signoff from a clean checkout of main, and the top ECO after it*,
*Builds T and U: diodes at the SRAM inputs and behind the top's input ports* and *Builds V and W: the top ECO in
sessions of its own*); build X is the release run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - area
     - change
   * - capture reset held
     - A disable drop whose FIFO and packer are empty and that waits only for a capture reset to end no longer
       counts as busy, also when the reset was asserted before the stream was enabled. A camera held in
       capture reset no longer holds ``STATUS.busy`` or the ring registers of its stream.
   * - partition ECO
     - Every buffer of ``keep_reset_n``, the capture side's reset, which test mode takes from ``rst_core_n``,
       is sized up to buf_4, for the shift mode's recovery paths.
   * - top floorplan
     - The cells from AHB-Lite's address-phase inputs to the first registers stand in a region under the
       pins.
   * - top ECO
     - Registers that capture from a core input and miss their budget are clocked later, by a delay chain of
       their own, within their hold at fast, the slack of the paths that they launch, 0.4 ns of the mean
       arrival and the latest register (the AHB-Lite address-phase registers of u_ahb).
   * - top ECO balance
     - The routed tree is balanced to 0.55 ns below the latest register instead of 0.6 ns, and a register
       that asks for 0.06 ns of useful skew or more gets its chain (0.1 ns before).
   * - top antennas
     - A diode stands beside every SRAM input that no tie cell holds and beside every gate that an input port
       drives, placed after repair on the global routes.
   * - top bench
     - The fetch run holds SQ and index reads to the latency of the command branch's idle count, and the top's
       sign-off configuration plants a router fault that wakes the branch late, which the bench must catch.
   * - top ECO sessions
     - Each round after the first, and the writing of the result, runs in an OpenROAD session of its own on
       the database that the round before it wrote, so that its incremental global route starts from a
       database read in, as the first round's does.
   * - sign-off record
     - ``excepted_endpoints`` of the top is 204, since the input-port diodes on the capture reset nets are
       endpoints of those ports' exceptions.

Release 1.1
-----------

Release 1.1 changes the design. Each change fixes a fault against :doc:`interface` (run record *Design faults:
bench runs before and after the fixes*). Its layouts were first made in build I (run record *Build I: both
levels from the design-fault fixes*), and build J rebuilt them byte for byte from a clean checkout; the views in
``handoff/`` are theirs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - area
     - change
   * - ring positions
     - A block or an index half that finds its ring position at or above the length in force takes position 0.
       ``IDX_BASE`` and ``IDX_BLOCKS`` are also refused while an index half has closed and not retired.
   * - ``STATUS.busy``
     - New bit 12, set while any stream is enabled or holds a word, a block or a drop, and while a record or an
       index half waits. The stop sequence in :doc:`integration` waits on it.
   * - capture reset
     - The capture reset clears no FIFO register. It reaches each domain through two synchronizers, and the core
       side drops the frame by discarding the stored words, counting and numbering every frame of which it
       discards a word. The capture-reset ECO prepared for release 1.0.1 is not built (:doc:`eco`).
   * - write path and fetch latency
     - The FIFO reads its four oldest words at once, the packer takes whole beats and the segment a beat per
       cycle. An uncontended request reads five beats ahead before capture writes while the FIFO holds fewer
       than 12 words, so an uncontended request gets its first beat within 10 cycles with the camera writing.
       A request made within a few cycles of the release of a held slot can take up to 16
       (:doc:`interface`, section Latency).
   * - AHB-Lite address phase
     - The address-phase copies that commit and resume read load in every cycle in which ``hreadyout`` is
       high, so their clock gate is enabled by a register. No transfer sees a difference.
   * - flow
     - Partition inputs get a buf_4 at the pin. The top's ECO delays data pins that hold repair leaves and
       buffers SRAM outputs over 58 fF, and the partition's ECO delays SRAM input pins under its hold margin.

Release 1.0.1
-------------

Release 1.0.1 is commit 42de674. ``make signoff`` with ``--release`` from a clean checkout of it (build H, run
record *Build H: release 1.0.1*) ended with status 0 in 265 minutes. Release 1.0.1 changes the hand-off and the
flow's inputs, not the design. The figures are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - area
     - change
   * - hand-off
     - The netlists (logical and for LVS, of both levels) and the sky130 reference netlist are no longer
       committed. ``handoff/`` keeps the LEF, Liberty, SDC and manifests, and each manifest gives the checksum
       of every netlist beside those of the GDS, DEF and SPEF, so ``rebuilt`` on the manifests still fails on a
       changed netlist. ``make handoff-check`` reads the netlists from ``build/handoff/``.
   * - partition views
     - The partition's Liberty views that the top's stages read are put through the same arc ordering as the
       hand-off views, so the top's inputs depend on their content alone. In build H the top's placed, clock-tree and routed databases
       and every hand-off manifest came out with build G's checksums.
   * - antennas
     - ``make antenna-strict`` runs a stricter copy of the kit's antenna deck, made at run time, on each level's
       final GDS. It counts no diode that only a higher metal joins. A ratio above 220 fails and one from 200 to
       220 is listed by net. The partition has no marker, and the top has two gates at
       202.9 inside u_cmd's SRAM macro, nearest its clock pin, and none above 220.
   * - README
     - The README is cut to the design, one picture, the target table, status, building and the open items.
       The history of builds is kept here and in the run records.

Release 1.0
-----------

Release 1.0 is commit 1cc7fb3, on build G (``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4
SIGNOFF_ARGS=--record`` from a clean checkout of commit 121fd75, run record *Build G: make signoff at commit
121fd75*). Both levels gave SIGNOFF PASS with ``signoff run --release`` at commit 1cc7fb3 on that build: the
partition with 32 checks in 25 minutes at 3 cores, the top with 33 checks in 104 minutes at 8 cores. Every own
script passed on the same databases. Build G itself ended with status 2, because the top's ``rebuilt`` failed
on the order of the two setup arcs of ``rst_cam3_n`` in the top's slow Liberty view. Commit 3909c91 sorts the
timing groups of each pin, and commit 1cc7fb3 holds the rewritten views. Build G's layouts had the checksums
of build F (run record *Build F of commit acba4f2*).

Build G's wall times were 27 minutes for the partition, 33 for its sign-off beside the top's build, 124 for
the top with its views (route 41, ECO 60), and 35 for the top's sign-off with the own scripts (58) beside it,
210 minutes in all.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

From build G (``make signoff`` at commit 121fd75, run record *Build G: make signoff at commit 121fd75*) and the
release runs at commit 1cc7fb3 on that build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - setup slack, slow with max RC
     - +0.138 ns top, +0.182 ns partition
     - sign-off runs, build G
   * - hold slack, fast with min RC
     - +0.084 ns top, +0.035 ns partition
     - same
   * - sustained capture rate, fetch latency
     - 1188 MB/s, 9 cycles
     - top sign-off, build G
   * - power of the sustained workload (typical; estimate)
     - 89.3 mW block, 18.1 mW a partition
     - sign-off runs, build G
   * - static IR drop (estimate)
     - 0.055% top, 0.042% partition
     - same
   * - die area
     - 15,079,152 um2 top, 1,688,510 um2 partition
     - same
   * - mutants of the partition by its own bench
     - 28 of 30, 19 of 20 in control
     - partition sign-off and release, build G
   * - core clock skew, slow and fast
     - 0.672 ns, 0.300 ns
     - ``make skew``, build G
   * - flat timing, setup and hold
     - +0.026 ns, +0.017 ns
     - ``make flat-timing``, build G
   * - idle power share (estimate)
     - 9.2%
     - ``make idle-power``, build G
   * - placed and final cells, all levels
     - 78,959 and 99,855
     - ``make count-cells``, build G
   * - trace against the sky130 reference
     - 15,338 cycles, every port equal
     - ``make trace``, build G

Changes from the first full pass to release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels first gave SIGNOFF PASS on the build of commit 303402f, while the project's own skew, idle-power
and cell-count scripts still missed. The changes since then are listed by area.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - area
     - change
   * - RTL
     - u_router and u_ahb have local clock gates in front of the registers that were loaded every cycle. The
       register-file gate of u_ahb opens only from registers (commit, wake, or a LOST or LINES copy that
       differs from its source), because the address phase from the ports reached the gate 1.2 ns after its
       clock.
   * - top clock tree
     - Unit gates stand at the centre of their registers, and every tree buffer takes the smallest size that
       holds 0.12 ns of slew (leaves from buf_4, inner buffers from buf_8), in place of buf_16 at every level
       of the free branches. The ECO's balance delays a partition clock pin no later than 2.5 ns.
   * - grid
     - Mirrored SRAM macros get their own Metal5 grid, offset from the pin edge, and the grid stage fails on any
       supply wire in a macro's pin-access band. The index buffer's VSS strap had reached 0.46 um into it,
       which gave Metal5 shorts whenever the ECO rerouted a data net there.
   * - repair
     - Hold margin 0.05 ns at every endpoint and 0.1 ns at the SRAM inputs only, 0.08 ns on scan hops. Clock
       gates are kept from timing repair, and setup repair on the routes clones no gate. The tree builder's own
       clone of u_ahb's register-file gate is renamed into its module, so that the SPEF reader finds its nets
       (STA-1650 before). The ECO sizes up every cell on the data part of a clock-gate enable path under the
       setup margin, which timing repair leaves alone, and no clock buffer on it.
   * - ECO
     - Extraction between rounds runs in a session of its own on a copy of the database, because
       ``extract_parasitics`` dropped the router's patches and left 9,854 Min_Area faults in the release build. A cell on a gating path that has no larger size is buffered where it drives its wire slowly, and the
       later rounds size up or buffer every driver within 10% of the library's slew limit, which cleared the
       top's slew miss of build A (build C, run record *Build C of commit a1ef268*). The later rounds size gating paths
       first, at the final setup margin, go on while a round leaves a miss, up to five, and make no pin swaps
       (builds D and E, run record *Builds D and E of commits 53c0bd4 and 7992f15*). Without pin swaps the top's second round left no miss,
       and flat timing passed for the first time (build F, run record *Build F of commit acba4f2*).
   * - flow
     - Synthesis is stamped with the files, settings and cells it reads. GDS is written without time stamps.
       The partition's views, the final and ECO reports and the hand-off SPEF and Liberty are timed on the
       extraction scaled as sign-off scales it.
       ``make signoff`` builds the reference netlist and the hand-off views, runs the partition's sign-off
       while the top is built and the own scripts beside the top's sign-off, and prints each step's start.
   * - scripts
     - Skew and flat timing read the SPEF at sign-off's corners and capacitance scale, and skew judges
       insertion by segment. The cell count judges the placed total and breaks the final count down by kind.
       Each script's bad input passes only when the script fails for that input's own reason. ``make
       clock-figures`` writes the clock tree figures of a build, and ``scripts/path_excerpt.py`` the worst path
       of a timing report.
   * - bench
     - Runs ``release``, ``pause`` and ``late_word`` are new, ``cam_reset`` ends with a short capture reset and a frame soon
       after it, and ``short_frames`` adds line blanking that pauses the camera at every FIFO pointer value.
   * - hand-off
     - ``make handoff`` writes GDS, LEF, Liberty at three corners, netlists, DEF, SPEF, SDC and a manifest for
       each level and the sky130 reference. The committed views are proved current by the sign-off
       configuration and read back by ``make handoff-check``.
   * - faults
     - Four project faults are planted by the sign-off configuration: a Gray pointer bit sent in binary
       (bench and crossings), a chain ending on a synchronizer's first stage (crossings), a clock gate whose
       test pin ignores scan_en (scan shift) and a changed sky130 reference (``make trace``). The release faults
       name the built netlists they read, since a copy of a build over 3 GB leaves out files over 1 MB.
   * - partition bench
     - The partition's own bench is its design bench, with nine runs (sustained, read_port, reads,
       short_frames, cam_reset, core_reset, overflow, release, flush), so its pins are judged at a release:
       28 of 30 mutants and 19 of 20 in control, where the top's bench alone had caught 25 of 30. The
       partition's power is now measured on that bench's sustained run, 18.1 mW against 14.2 mW on the top's.
   * - top DRC
     - The top's runs leave out the kit's extra rules, as a release over 10,000 cells does, after their
       latch-up decks ran flat for over 4 hours 39 minutes on build F. The main rules pass.
   * - hand-off Liberty
     - The timing groups of each pin are written in a fixed order, since ``write_timing_model`` changed the
       order of the two setup arcs of the top's ``rst_cam3_n`` from one run to the next.
