# Annan-SWA on IHP SG13G2

Annan-SWA is a four-camera capture-to-NVMe write aggregator. Each of four genlocked cameras streams 32-bit
words at 74.25 MHz into its own stream partition (`swa_stream`, placed four times), which packs them into
8 KB blocks with a CRC-32 in two 1024x64 SRAM macros. The top (`swa_top`) writes an NVMe Write command for every
block into its submission queue, lets the SSD fetch data through a 128-bit fetch port, matches out-of-order
completions against a 16-entry tag table, retires blocks in frame order and keeps an index of every block. It
runs at 103 MHz (9.7 ns) and is configured over AHB-Lite. This repository ports it from sky130 to IHP SG13G2.

![swa_stream routed](runs/swa_stream_route.png)

![swa_top routed, build C of commit a1ef268](runs/swa_top_route.png)

The specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`).

## Status

The design is not signed off. The figures in the table come from build C of commit a1ef268
(`runs/rebuild_a1ef268.rst`) where no later build is named. Builds D and E (`runs/rebuild_53c0bd4.rst`) are
the runs of this flow's latest changes, and neither is signed off.

- `swa_stream` gives SIGNOFF PASS (31 checks) on build D, in the run of `make signoff` from a clean checkout
  of commit 53c0bd4 with an empty build folder, and again at commit 7f155a3, which adds the bench run
  late_word. Its layout is build C's by checksum. A release still misses the mutant bar: the top's bench
  alone catches 25 of the partition's 30 mutants (bar 26).
- `swa_top` on build C: the sign-off run at commit 475d4eb passed every check but DRC (slack 42 of 42,
  electrical 20 of 20, routing 6 of 6, LVS 12 of 12, IR drop 0.05%). DRC failed because the kit's latch-up
  deck had not finished within the command's 180 minutes. Commit c4a4311 sets `patience = 3` for the top, and
  no run has used it yet.
- The partition's views, the flow's reports and the hand-off SPEF and Liberty are now timed on the
  extraction scaled as sign-off scales it (commit 4c9295e). On build D the ECO's report and flat timing then
  read the same worst path at the same -0.180 ns, where build C's views had hidden 0.045 ns.
- Build D's top ECO left `u_router/credit[3]` at -0.180 ns after its third round. Build E (commit 7992f15)
  runs further rounds while a miss remains. Its rounds 3 to 5 each mended the worst path by pin swaps alone
  and left the other of two u_router paths missing by a similar amount on their own routes. The head of
  main leaves pin swaps out of the later rounds. In a trial of that ECO on a copy of build D's routed top,
  started at commit 18d7d25 outside make, round 2 left no miss on its own extraction (`eco: after round 2,
  none`). The trial's database, flat timing and sign-off had not been reached at landing.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | partition sign-off, build C |
| uncontended fetch latency | at most 10 cycles | 9 | same |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | same |
| swa_stream DRC, LVS, antennas, routing | clean | clean | same |
| swa_stream static IR drop | at most 2.0% | passes (estimate, supplies ideal at the TopMetal1 pins) | same |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | same |
| swa_stream mutants, own and partition bench | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | partition sign-off at commit 7f155a3, build D |
| swa_stream mutants, top bench alone (release) | 26 of 30 | 25 of 30, 19 of 20 | same (the check's release figure) |
| swa_top setup and hold slack, both modes | at least 0 | +0.087 ns (slow, max RC), +0.081 ns (fast, min RC) | top sign-off, build C |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (20 of 20 items) | same |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 items | same |
| swa_top static IR drop | at most 1.0% | 0.05% (estimate, supplies ideal at the TopMetal2 pins) | same |
| core clock skew over both levels | at most 0.7 ns | 0.617 ns at slow (max RC), 0.307 ns at fast (min RC) | `make skew`, build C |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.314, 2.442, 1.817 ns at slow | same |
| flat timing across both levels | at least 0 | setup -0.030 ns (func, slow), hold +0.017 ns (fast); build D -0.180 ns and +0.017 ns | `make flat-timing`, builds C and D |
| idle standard-cell power | at most 15% of sustained | 9.7% (6.356 against 65.733 mW, typical; estimate) | `make idle-power`, build C |
| scan shift through every chain | every chain | 48 chains, 18,948 flops, longest 478; partition alone 10 chains | `make scan-shift`, build C |
| trace against the sky130 reference | every cycle equal | 15,338 cycles, every port equal | `make trace`, build C |
| placed cells, all levels | 77,000 within 10% | 78,972 (4 x 15,145 + 18,392) | `make count-cells`, build C |
| final cells, all levels | reported | 99,774 (4 x 18,247 + 26,786) | same |
| four-state, RTL and final netlists | no control output unknown | passes | `make four-state four-state-netlist`, build C |

SRAM timing is the kit's Liberty, and the IR and power figures rest on the typical corner and supplies held
ideal at the pins, so they are estimates. `runs/` holds the run records, the layout pictures, the clock tree
figures (`runs/clock_tree_release.rst`, build C) and `runs/signoff.csv`.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, early sign-off of both levels |
| `tests/run_bench.sh` | builds the testbench once with Verilator and runs its twelve runs; with `--extra signoff/swa_stream.toml` it also builds and runs the partition bench |
| `make LEVEL=swa_stream gds` | one level from RTL through synthesis, scan, floorplan, grid, placement, scan stitching, clock tree and routing to GDS (`LEVEL=swa_top` for the top) |
| `make LEVEL=swa_top eco` | the ECO stage on a routed level: at the top slew, load, clock balance and timing repair on the extracted parasitics, then a sizing round on its own routes; in the partition the drivers into its macros; reroute of what changed |
| `make LEVEL=swa_stream abstract` | LEF and Liberty views of the partition for the top, one session per corner |
| `make model` | the Murphi models of the command and completion protocol (about 7 minutes) |
| `make ref` | the sky130 reference netlist from the same RTL |
| `signoff run signoff/swa_stream.toml` | the sign-off command in full on a level |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, DEF, SPEF, SDC and a manifest of each level and of the sky130 reference, from the final databases, into `build/handoff/`; `make handoff-update` copies the committed views to `handoff/`, `make handoff-check` reads them back |
| `make scripts` | the own scripts: cell count, four-state, skew, flat timing, idle power, scan shift and trace; `make clock-figures` then writes `runs/clock_tree_release.rst` |
| `make signoff` | both levels to GDS, the hand-off views and the reference netlist, the sign-off command on each level (the partition's while the top is built), and the project's own scripts beside the top's run (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- Flat timing (`signoff/pending`): build C missed by 0.030 ns into u_ahb's register-file gate, and build D by
  0.180 ns into `u_router/credit[3]`. Attempts so far: a gating margin of 0.45 ns (build A), sizing the data
  path alone (build B), buffering cells without a larger size (build C), views and reports at sign-off's
  RC with gating paths sized first in the later ECO rounds (build D), and further ECO rounds while a miss
  remains (build E). Build E's later rounds oscillated between two u_router paths through pin swaps. With
  the head's change (no pin swaps in the later rounds) a trial ECO's round 2 left no miss on its own
  extraction, and its flat timing has not been run.
- The top's DRC verdict: the kit's latch-up deck runs longer than 180 minutes on the flat top, and the run
  with `patience = 3` has not been made. A top sign-off run therefore takes more than 3.5 hours.
- `swa_stream` mutants at a release: 25 of 30 by the top's bench alone (bar 26). Three survivors change only
  partition pins that the top's bench cannot observe, since a bench may not reach inside `dut`, and two are
  unreachable in a short run (`doc/verification.rst`).
- A capture reset within three core cycles of a frame's first camera edge leaves that frame uncounted in
  `LOST`, against the interface specification's capture-reset rule. It is neither fixed nor tested
  (`doc/verification.rst`).
- `--release` has not been run on the top, since flat timing is open.
- `make signoff` from an empty build folder ran at commit 53c0bd4 (build D) through both builds, the
  partition's sign-off and the own scripts; its top sign-off run was stopped, because the committed top views
  were build C's. No run of it has ended with the top's verdict since commit 752aa63.
- The committed top views under `handoff/swa_top/` are build C's, written before the views took sign-off's
  RC scale, so they are not what the head of main builds. The partition's views are build D's.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.

## Release 1.0

Release 1.0 is not yet made: it needs SIGNOFF PASS with `--release` on both levels at one commit, every own
script passing, and `make signoff` from a clean checkout reproducing the figures. What stands now:

- Delivered, under `handoff/`: the LEF, Liberty (slow, typical, fast), netlists (logical and for LVS) and SDC of
  `swa_top` and of `swa_stream`, and the sky130 reference netlist, each with a generator header and a manifest
  that also gives the checksums of the GDS, DEF and SPEF left in `build/handoff/`. The partition's are build
  D's (its sign-off `rebuilt` check passed 9 of 9 at commits 53c0bd4 and 7f155a3), the top's and the
  reference's are build C's (11 of 11 in build C's run).
- Rebuild: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--record` from a clean
  checkout with `build/` empty. Wall times of build D (commit 53c0bd4, `runs/rebuild_53c0bd4.rst`): the
  partition 36 min, its sign-off 44 min beside the top's build, the top with its views 129 min (52 to
  detailed routing, 63 in a three-round ECO). The top's sign-off run took 3 hours 21 minutes on build C and
  stopped on the DRC time-out, so a whole run takes more than six hours.
- The integrator's guide is `doc/integration.rst`; `doc/release_notes.rst` lists the changes since the first
  full pass.
