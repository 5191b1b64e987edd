Release notes
=============

Release 1.0 is commit 1cc7fb3, on build G: ``signoff run --release`` gives SIGNOFF PASS on both levels there,
and every own script passes on the same databases. ``make signoff`` built it from a clean checkout of commit
121fd75, which differs only in the order of two arcs in the top's hand-off Liberty views and in documents and
records; that run ended with status 2 on the top's ``rebuilt`` check, the one item still open in its verdict.
The README, sections Open and Release 1.0, gives what stays open.

Figures
-------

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

Changes since the first full pass
---------------------------------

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
