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

Both levels give SIGNOFF PASS with `--release` at commit 1cc7fb3, on build G, and every own script passes
there: release 1.0 stands at that commit (section Release 1.0). The items under Open remain.

The figures come from build G, `make signoff` from a clean checkout of commit 121fd75 with an empty build
folder (run record *Build G: make signoff at commit 121fd75*), where no other run is named. Build G's layouts
have build F's checksums (run record *Build F of commit acba4f2*), so build F's pictures, path excerpts and
clock tree figures stand for it.

- `swa_stream` gives SIGNOFF PASS (31 checks) in build G, with the kit's extra DRC rules. Its design bench is
  its own bench (nine runs), which catches 28 of its 30 mutants and 19 of 20 in control.
- `swa_top` passed 30 checks in build G and failed `rebuilt` alone: the Liberty writer had put the two setup
  arcs of `rst_cam3_n` in the other order. Commit 3909c91 puts the arcs of each pin in a fixed order, and commit
  1cc7fb3 holds the rewritten views. The top's runs leave out the kit's extra DRC rules, as a release over
  10,000 cells does (their latch-up decks ran flat for over 4 hours 39 minutes on build F without reporting).
  DRC density is not checked (no metal fill).
- `signoff run --release` at commit 1cc7fb3 on build G: SIGNOFF PASS for `swa_stream` (32 checks, 25 min at 3
  cores) and for `swa_top` (33 checks, 104 min at 8 cores), each with its project faults, the goals,
  `rebuilt` and the record compared with `runs/signoff.csv`.
- Every own script passes on build G, with the same figures as on build F.
- CI (`.ci/run` with an empty HOME) passed on a clean clone of commit 1cc7fb3 in 15 minutes.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | top sign-off, build G |
| uncontended fetch latency | at most 10 cycles | 9 | same |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | partition sign-off, build G |
| swa_stream DRC, LVS, antennas, routing | clean | clean, with the kit's extra rules | same |
| swa_stream static IR drop | at most 2.0% | 0.042% (estimate, supplies ideal at the TopMetal1 pins) | same |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | same |
| swa_stream mutants, own bench | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | same, and its `--release` run |
| swa_stream coverage | 90% | lines 100%, branches 98.4% | partition sign-off, build G |
| swa_top setup and hold slack, both modes | at least 0 | +0.138 ns (slow, max RC), +0.084 ns (fast, min RC) | top sign-off, build G |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (19 of 19 items) | same |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 | same |
| swa_top DRC | clean | clean on the kit's main rules; extra rules and density not run | same |
| swa_top static IR drop | at most 1.0% | 0.055% (estimate, supplies ideal at the TopMetal2 pins) | same |
| swa_top die area goal | at most 15,170,000 um2 | 15,079,152 um2 | same |
| core clock skew over both levels | at most 0.7 ns | 0.672 ns at slow (max RC), 0.300 ns at fast (min RC) | `make skew`, build G |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.354, 2.342, 1.817 ns at slow | same |
| flat timing across both levels | at least 0 | setup +0.026 ns (func, slow), hold +0.017 ns (fast) | `make flat-timing`, build G |
| idle standard-cell power | at most 15% of sustained | 9.2% (6.030 mW idle, typical; estimate) | `make idle-power`, build G |
| scan shift through every chain | every chain | 48 chains, 18,948 flops, longest 478; partition alone 10 chains | `make scan-shift`, build G |
| trace against the sky130 reference | every cycle equal | 15,338 cycles, every port equal | `make trace`, build G |
| placed cells, all levels | 77,000 within 10% | 78,959 (4 x 15,145 + 18,379) | `make count-cells`, build G |
| final cells, all levels | reported | 99,855 (4 x 18,247 + 26,867) | same |
| four-state, RTL and final netlists | no control output unknown | passes | `make four-state four-state-netlist`, build G |

Power of the sustained workload is 18.1 mW for a partition on its own bench and 89.3 mW for the whole block,
each partition counted at 18.1 mW (sign-off runs of build G, typical corner; estimates). SRAM timing is the
kit's Liberty, and the IR and power figures rest on the typical corner and supplies held ideal at the pins,
so they are estimates. `runs/` holds the run records, the layout pictures, the clock tree figures and
`runs/signoff.csv`, which holds build G's records.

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

- A capture reset within three core cycles of a frame's first camera edge leaves that frame uncounted in
  `LOST`, against the interface specification's capture-reset rule. It is neither fixed nor tested (document
  *Verification*).
- The kit's extra DRC rules (latch-up among them) and its density rules are not run at the top. The extra
  rules ran flat for more than 4 hours 39 minutes on build F without a verdict, and a release over 10,000
  cells leaves them out. The partition's runs include them.
- `make signoff` ran end to end from a clean checkout (build G, 210 minutes) but ended with status 2, since
  the top's `rebuilt` failed on the Liberty arc order that commit 3909c91 fixes. No whole run has yet ended
  with status 0; the release runs on build G at commit 1cc7fb3 stand for the verdict.
- The partition's abstract, which the top's stages read, comes from the same Liberty writer without the fixed
  arc order. Its order did not change in build G, but a change would start the top again from its first
  stage that reads it.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.

## Release 1.0

Release 1.0 is commit 1cc7fb3, on build G.

- Signed off: `signoff run signoff/swa_stream.toml --release` and `signoff run signoff/swa_top.toml --release`
  give SIGNOFF PASS at that commit, and `make -k scripts` passes every own script on the same databases.
- Delivered, under `handoff/`: the LEF, Liberty (slow, typical, fast), netlists (logical and for LVS) and SDC of
  `swa_top` and of `swa_stream`, and the sky130 reference netlist, each with a generator header and a manifest
  that also gives the checksums of the GDS, DEF and SPEF left in `build/handoff/`. `rebuilt` proves them equal
  to build G's (11 of 11 at the top, 9 of 9 in the partition), and `make handoff-check` reads them back.
- Rebuild: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--record` from a clean
  checkout with `build/` empty, then `signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL_release`
  on each level. Wall times of build G (run record *Build G: make signoff at commit 121fd75*): the partition
  27 min, its sign-off 33 min beside the top's build, the top with its views 124 min (route 41, ECO 60), the
  top's sign-off 35 min with the own scripts (58 min) beside it, 210 min in all; then the release runs, the
  partition's 25 min and the top's 104 min side by side.
- Open at the release: the items under Open, above all the uncounted frame after a capture reset close to a
  frame's start, the top's DRC without the kit's extra rules, and `make signoff` not yet ended with status 0
  as one command.
- The integrator's guide is document *Integration*; document *Release notes* lists the figures and the
  changes since the first full pass.
