# Annan-SWA on IHP SG13G2

Annan-SWA is a four-camera capture-to-NVMe write aggregator. Each of four genlocked cameras streams 32-bit
words at 74.25 MHz into its own stream partition (`swa_stream`, placed four times), which packs them into
8 KB blocks with a CRC-32 in two 1024x64 SRAM macros. The top (`swa_top`) writes an NVMe Write command for every
block into its submission queue, lets the SSD fetch data through a 128-bit fetch port, matches out-of-order
completions against a 16-entry tag table, retires blocks in frame order and keeps an index of every block. It
runs at 103 MHz (9.7 ns) and is configured over AHB-Lite. This repository ports it from sky130 to IHP SG13G2.

![swa_stream routed](runs/swa_stream_route.png)

![swa_top routed, build F of commit acba4f2](runs/swa_top_route.png)

The specification is in `doc/` (start at document *Annan-SWA*; ports and registers in document *Interface*).

## Status

The design is not signed off. The figures come from build F of commit acba4f2 (run record *Build F of commit acba4f2*)
where no other build is named. Build F is build D's layout (`make signoff` from a clean checkout of commit
53c0bd4, run record *Builds D and E of commits 53c0bd4 and 7992f15*) with the top's ECO of the current flow, which makes no pin swaps in its
later rounds. That ECO was started outside make, and make went on from its database.

- `swa_stream` gives SIGNOFF PASS (31 checks) on build F at commit acba4f2. Its layout is build D's and
  build C's by checksum. A release still misses the mutant bar: the top's bench alone catches 25 of the
  partition's 30 mutants (bar 26).
- `swa_top` gives SIGNOFF PASS (31 checks, 40 min) on build F at commit 9434cf2, with the partition's passing
  run in the same build folder. From that commit the top's runs leave out the kit's extra DRC rules, as a
  release over 10,000 cells does: their latch-up decks had run flat for over 4 hours 39 minutes in the run at
  commit acba4f2 without reporting. DRC density is not checked (no metal fill).
- Every own script passes on build F, flat timing included (setup +0.026 ns in func at slow, hold
  +0.017 ns at fast), which had missed in builds A to D.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | partition sign-off, build F |
| uncontended fetch latency | at most 10 cycles | 9 | same |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | same |
| swa_stream DRC, LVS, antennas, routing | clean | clean | same |
| swa_stream static IR drop | at most 2.0% | passes (estimate, supplies ideal at the TopMetal1 pins) | same |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | same |
| swa_stream mutants, own and partition bench | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | partition sign-off at commit 7f155a3, build D (same RTL and benches) |
| swa_stream mutants, top bench alone (release) | 26 of 30 | 25 of 30, 19 of 20 | same (the check's release figure) |
| swa_top setup and hold slack, both modes | at least 0 | +0.138 ns (slow, max RC), +0.084 ns (fast, min RC) | top sign-off, build F, commit 9434cf2 |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (19 of 19 items) | same |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 | top sign-off, build F, commit 9434cf2 |
| swa_top DRC | clean | clean on the kit's main rules; extra rules and density not run | same |
| swa_top static IR drop | at most 1.0% | 0.05% (estimate, supplies ideal at the TopMetal2 pins) | same |
| core clock skew over both levels | at most 0.7 ns | 0.672 ns at slow (max RC), 0.300 ns at fast (min RC) | `make skew`, build F |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.354, 2.342, 1.817 ns at slow | same |
| flat timing across both levels | at least 0 | setup +0.026 ns (func, slow), hold +0.017 ns (fast) | `make flat-timing`, build F |
| idle standard-cell power | at most 15% of sustained | 9.2% (6.030 mW idle, typical; estimate) | `make idle-power`, build F |
| scan shift through every chain | every chain | 48 chains, 18,948 flops, longest 478; partition alone 10 chains | `make scan-shift`, build F |
| trace against the sky130 reference | every cycle equal | 15,338 cycles, every port equal | `make trace`, build F |
| placed cells, all levels | 77,000 within 10% | 78,959 (4 x 15,145 + 18,379) | `make count-cells`, build F |
| final cells, all levels | reported | 99,855 (4 x 18,247 + 26,867) | same |
| four-state, RTL and final netlists | no control output unknown | passes | `make four-state four-state-netlist`, build F |

SRAM timing is the kit's Liberty, and the IR and power figures rest on the typical corner and supplies held
ideal at the pins, so they are estimates. `runs/` holds the run records, the layout pictures, the clock tree
figures (run record *Clock tree figures*, build F) and `runs/signoff.csv`.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, early sign-off of both levels |
| `tests/run_bench.sh` | builds the top's testbench once with Verilator and runs its twelve runs; with `--design designs/swa_stream.json` the partition's bench and its nine runs |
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

- The kit's extra DRC rules (latch-up among them) and its density rules are not run at the top. The extra
  rules ran flat for more than 4 hours 39 minutes on build F without a verdict, and a release over 10,000
  cells leaves them out. The partition's runs include them.
- `make signoff` from an empty build folder has not run end to end on the current flow. Build D (commit
  53c0bd4) ran it through both builds, the partition's sign-off and the own scripts, and its top sign-off run
  was stopped. Build F is build D with the top's ECO run again. A whole run takes about 36 minutes for the
  partition, about 110 for the top with its two-round ECO, and then the top's sign-off run, whose DRC alone
  took more than 4 hours 39 minutes in build F.
- `swa_stream` mutants at a release: 25 of 30 by the top's bench alone (bar 26). Three survivors change only
  partition pins that the top's bench cannot observe, since a bench may not reach inside `dut`, and two are
  unreachable in a short run (document *Verification*).
- A capture reset within three core cycles of a frame's first camera edge leaves that frame uncounted in
  `LOST`, against the interface specification's capture-reset rule. It is neither fixed nor tested
  (document *Verification*).
- `--release` has not been run on the top of build F, and the partition's release fails on its mutants.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.

## Release 1.0

Release 1.0 is not yet made: it needs SIGNOFF PASS with `--release` on both levels at one commit, every own
script passing, and `make signoff` from a clean checkout reproducing the figures. What stands now:

- Delivered, under `handoff/`: the LEF, Liberty (slow, typical, fast), netlists (logical and for LVS) and SDC of
  `swa_top` and of `swa_stream`, and the sky130 reference netlist, each with a generator header and a manifest
  that also gives the checksums of the GDS, DEF and SPEF left in `build/handoff/`. All are build F's
  (`rebuilt` passed 11 of 11 at the top and 9 of 9 in the partition at commit acba4f2).
- Rebuild: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--record` from a clean
  checkout with `build/` empty. Wall times of build D (run record *Builds D and E of commits 53c0bd4 and 7992f15*): the partition 36 min, its
  sign-off 44 min beside the top's build, the top with its views 129 min (52 to detailed routing, 63 in a
  three-round ECO; build F's two-round ECO took 54). Build F's top sign-off run was stopped after five hours, with the latch-up decks still running.
- The integrator's guide is document *Integration*; document *Release notes* lists the changes since the first
  full pass.
