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

The design is not signed off. Flat timing across the two levels misses by 0.030 ns on one path, after three
attempts, and a release of the partition misses its mutant bar; both stand in `signoff/pending`. Figures come
from build C of commit a1ef268 (`runs/rebuild_a1ef268.rst`), whose databases, views and GDS the sign-off runs
below judged. Build C began from the build folder of earlier builds, not from an empty one; the last
`make signoff` from a clean checkout with an empty build folder was that of commit 752aa63
(`runs/release_1_0.rst`).

- `swa_stream` gives SIGNOFF PASS (31 checks) on build C, at commit a1ef268. Its database, GDS and views are
  those of the release build by checksum. With `--release` (build A of commit 7eb71a0, same partition files)
  it fails on mutants alone: the top's bench catches 24 of the partition's 30 (bar 26).
- `swa_top`: the sign-off run on build C at commit 475d4eb had passed, by 04:21 UTC, every check but DRC and
  faults, which had not reported: slack 42 of 42, electrical 20 of 20, routing 6 of 6, LVS 12 of 12, IR drop
  and the rest. One of the kit's DRC decks was still running after 2 hours 45 minutes, and eight had ended,
  so the run's verdict is not known. A first run at commit e43ae41 had failed electrical only because `signoff/pending` still held
  the slew row of build A, which nothing failed under any more.
- The ECO now buffers a gating-path cell that has no larger size where it drives its wire slowly, and its
  later rounds repair drivers near the slew limit. The second change cleared the slew miss of build A. The
  first did not reach the flat-timing path, because within an ECO round that path is timed on global-route
  estimates, where it reads +0.42 ns (`runs/rebuild_a1ef268.rst`).
- Commit 8fb6d7d tried a fourth change to the ECO: rounds 2 and 3 size gating paths before any other step,
  and a gating path under its margin counts as a miss. A trial of it on build C's routed top found the
  flat-timing path at +0.013 ns in round 2 and sized it, and after the round the gate's worst enable path read
  +0.084 ns on the ECO's extraction. The trial's third round then stopped in detailed routing without a
  message, so the change was reverted, and the flow at the head of main is build C's.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | partition sign-off, build C |
| uncontended fetch latency | at most 10 cycles | 9 | same |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | same |
| swa_stream DRC, LVS, antennas, routing | clean | clean | same |
| swa_stream static IR drop | at most 2.0% | passes (estimate, supplies ideal at the TopMetal1 pins) | same |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | same |
| swa_stream mutants, own and partition bench | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | same |
| swa_stream mutants, top bench alone (release) | 26 of 30 | 24 of 30, 19 of 20 | partition `--release`, build A (same partition files) |
| swa_top setup and hold slack, both modes | at least 0 | +0.087 ns (slow, max RC), +0.081 ns (fast, min RC) | top sign-off, build C |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (20 of 20 items) | same |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 items | same |
| swa_top static IR drop | at most 1.0% | 0.05% (estimate, supplies ideal at the TopMetal2 pins) | same |
| core clock skew over both levels | at most 0.7 ns | 0.617 ns at slow (max RC), 0.307 ns at fast (min RC) | `make skew`, build C |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.314, 2.442, 1.817 ns at slow | same |
| flat timing across both levels | at least 0 | setup -0.030 ns (func, slow), hold +0.017 ns (fast) | `make flat-timing`, build C |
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

- Flat timing: setup -0.030 ns on build C, on the same path as in build B, from u_stream2's `sts_lines[9]` to
  the enable of u_ahb's register-file gate (`signoff/pending`). Three attempts missed it: a gating margin of
  0.45 ns (build A, which also sized clock buffers and broke skew), sizing the data path alone (build B), and
  buffering cells that have no larger size (build C). What limits it: inside an ECO round the path is timed
  on global-route estimates (+0.42 ns) and never under the margin, and the partition's Liberty views are
  written from the nominal extraction, which reads this path 0.045 ns better than sign-off's RC does. The
  fixes are known (`runs/rebuild_a1ef268.rst`); the second needs the top rebuilt from placement.
- `swa_stream` mutants at a release: 24 of 30 by the top's bench alone (bar 26). Three survivors change only
  partition pins that the top's bench cannot observe, since a bench may not reach inside `dut`, and three
  are unreachable (`doc/verification.rst`).
- `--release` has not been run on the top: with flat timing open, a release cannot pass.
- The top's sign-off verdict on build C: DRC and faults had not reported when this was written.
- `make signoff` from an empty build folder has not been run since commit 752aa63.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.

## Release 1.0

Release 1.0 is not yet made: it needs SIGNOFF PASS with `--release` on both levels at one commit, every own
script passing, and `make signoff` from a clean checkout reproducing the figures. What stands now:

- Delivered, under `handoff/`: the LEF, Liberty (slow, typical, fast), netlists (logical and for LVS) and SDC of
  `swa_top` and of `swa_stream`, and the sky130 reference netlist, each with a generator header and a manifest
  that also gives the checksums of the GDS, DEF and SPEF left in `build/handoff/`. They are build C's. The
  sign-off command's `rebuilt` check proves the committed views equal to the built ones (11 of 11 at the top,
  9 of 9 in the partition).
- Rebuild: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_JOBS_STREAM=6 SIGNOFF_ARGS=--record` from a clean
  checkout with `build/` empty. Wall times of the last run from an empty build folder (commit 752aa63,
  `runs/release_1_0.rst`): the partition 22 min, the top with its views 144 min, the partition's sign-off 31 min
  beside the top's build. Build C's top ECO took 97 minutes with two rounds, and its sign-off run on 8 cores had not ended after 3 hours 5 minutes, one DRC deck still running.
- The integrator's guide is `doc/integration.rst`; `doc/release_notes.rst` lists the changes since the first
  full pass.
