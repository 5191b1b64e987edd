# Annan-SWA on IHP SG13G2

Annan-SWA is a four-camera capture-to-NVMe write aggregator. Each of four genlocked cameras streams 32-bit
words at 74.25 MHz into its own stream partition (`swa_stream`, placed four times), which packs them into
8 KB blocks with a CRC-32 in two 1024x64 SRAM macros. The top (`swa_top`) writes an NVMe Write command for every
block into its submission queue, lets the SSD fetch data through a 128-bit fetch port, matches out-of-order
completions against a 16-entry tag table, retires blocks in frame order and keeps an index of every block. It
runs at 103 MHz (9.7 ns) and is configured over AHB-Lite. This repository ports it from sky130 to IHP SG13G2.

<img src="runs/swa_top_route.png" width="480" alt="swa_top routed">

The specification is in `doc/` (start at document *Annan-SWA*; ports and registers in document *Interface*).

## Status

The RTL on main is not yet laid out. It fixes six faults against document *Interface* that release 1.0.1 has
(run record *Design faults: bench runs before and after the fixes*): blocks and index halves written past a
shortened ring, a stop sequence that could end with a block not written or not indexed (now `STATUS.busy`), a
capture reset that changed core registers between clock edges, two dropped frames counted as one, the
capture-reset rule, and uncontended stream reads that took up to 16 cycles while the camera wrote (the write path
now moves a beat per cycle). Both levels will be laid out again from this RTL in one new run and signed off
under `--release`; until then the layout figures below are those of release 1.0.1 (commit 42de674, build H,
run record *Build H: release 1.0.1*) and do not describe the current RTL. The column "current RTL" gives the
figures measured on the RTL of commit dc6efe8 by the function runs of the sign-off command (`--only
lock,design,bench,coverage,mutants`), and by a layout trial of the partition that is not a sign-off (run record
*Design faults: bench runs before and after the fixes*, section Layout trial).

| target | limit | release 1.0.1 (build H) | current RTL |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | 1188 |
| uncontended fetch latency, every request that finds the router idle | at most 10 cycles | 9, counted only for streams whose camera had been idle for 2 us; 16 with the camera writing | 10 (9 in the `fetch` run of reads while the camera writes) |
| swa_stream mutants, own bench | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | 27 of 30, 18 of 20 |
| swa_stream coverage | 90% | lines 100%, branches 98.4% | lines 99.2%, branches 97.7% |
| swa_top mutants, own bench | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| swa_top coverage | 90% | lines 99.7%, branches 98.6% | lines 99.5%, branches 98.7% |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | -0.007 ns (slow, max RC; `cfg_enable` port register), +0.010 ns (fast); layout trial, not signed off |
| swa_stream DRC, LVS, antennas, routing | clean | clean; DRC on the kit's main rules | clean on the main rules; layout trial |
| swa_stream static IR drop | at most 2.0% | 0.042% (estimate, supplies ideal at the TopMetal1 pins) | not run |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | unchanged outline |
| swa_top setup and hold slack, both modes | at least 0 | +0.138 ns (slow, max RC), +0.084 ns (fast, min RC) | not run |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (19 of 19 items) | not run |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 | not run |
| swa_top DRC | clean | clean on the kit's main rules; extra rules and density not run | not run |
| swa_top static IR drop | at most 1.0% | 0.055% (estimate, supplies ideal at the TopMetal2 pins) | not run |
| swa_top die area goal | at most 15,170,000 um2 | 15,079,152 um2 | unchanged outline |
| core clock skew over both levels | at most 0.7 ns | 0.672 ns at slow (max RC), 0.300 ns at fast (min RC) | not run |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.354, 2.342, 1.817 ns at slow | not run |
| flat timing across both levels | at least 0 | setup +0.026 ns (func, slow), hold +0.017 ns (fast) | not run |
| idle standard-cell power | at most 15% of sustained | 9.2% (6.030 mW idle, typical; estimate) | not run |
| scan shift through every chain | every chain | 48 chains, 18,948 flops, longest 478 | not run |
| trace against the sky130 reference | every cycle equal | 15,338 cycles, every port equal | not run |
| placed cells, all levels | 77,000 within 10% | 78,959 (4 x 15,145 + 18,379) | partition 15,362 at placement in the layout trial (build H: 15,145); the top not counted |
| four-state, RTL and final netlists | no control output unknown | passes | RTL passes (`make four-state`, commit dc6efe8); netlists not run |

Power of the sustained workload on release 1.0.1 is 18.1 mW for a partition on its own bench and 89.3 mW for the
whole block (typical corner). IR drop and power rest on the typical corner with supplies held ideal at the pins,
and SRAM timing on the kit's Liberty, so those figures are estimates. `runs/` holds the run records, layout
pictures of release 1.0.1, clock tree figures and `runs/signoff.csv`; document *Release notes* gives the history
of builds.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, early sign-off of both levels |
| `tests/run_bench.sh` | builds the top's testbench once with Verilator and runs its twelve runs; with `--design designs/swa_stream.json` the partition's bench and its twelve runs |
| `make LEVEL=swa_stream gds` | one level from RTL through synthesis, scan, floorplan, grid, placement, scan stitching, clock tree and routing to GDS (`LEVEL=swa_top` for the top) |
| `make LEVEL=swa_top eco` | the ECO stage on a routed level: at the top slew, load, clock balance and timing repair on the extracted parasitics, then a sizing round on its own routes; in the partition the drivers into its macros; reroute of what changed |
| `make LEVEL=swa_stream abstract` | LEF and Liberty views of the partition for the top, one session per corner |
| `make model` | the Murphi models of the command and completion protocol (about 7 minutes) |
| `make ref` | the sky130 reference netlist from the same RTL |
| `signoff run signoff/swa_stream.toml` | the sign-off command in full on a level |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, DEF, SPEF, SDC and a manifest of each level and of the sky130 reference, from the final databases, into `build/handoff/`; `make handoff-update` copies the committed views (LEF, Liberty, SDC, manifests) to `handoff/`, `make handoff-check` reads them back against the built netlists |
| `make scripts` | the own scripts: cell count, four-state, skew, flat timing, idle power, scan shift, trace and the stricter antenna deck (`make antenna-strict`, about 40 minutes); `make clock-figures` then writes `runs/clock_tree_release.rst` |
| `make signoff` | both levels to GDS, the hand-off views and the reference netlist, the sign-off command on each level (the partition's while the top is built), and the project's own scripts beside the top's run (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- The current RTL is not laid out. Still to do for the next release: both levels to GDS from a clean checkout
  (`make signoff` with `--release`), SIGNOFF PASS at both levels, every own script, the gate-level runs of the
  new tests on the final netlists, and new hand-off views (`handoff/` holds release 1.0.1's).
- The layout trial of the current partition misses setup by 0.007 ns at the slow corner on the port register
  of `cfg_enable` (a hold delay cell and an `sg13g2_buf_1` driving 82 fF), and the flow reports four registers
  over a fanout of 8. The top built on that partition misses setup by 0.438 ns after its ECO stage on
  AHB-Lite inputs into u_ahb and hold by 0.072 ns on fetch address inputs. The release run must fix these (run record *Design faults: bench runs before and after
  the fixes*, section Layout trial).
- Surviving mutants, within the bars, have no test yet: the read-ahead of a request granted on arrival in
  u_retbuf (two in the partition, two at the top) and the partition's `busy` in a flush cycle that holds
  nothing. Three more answer to no functional run or beat: the `test_mode` arm of `keep_reset_n`, a block
  macro's write enable and `release_held` (document *Verification*, section Mutants and coverage).
- Release 1.0.1 misses the capture-reset rule of document *Interface*: a capture reset up to about 8.5 core
  cycles (82.8 ns) after the camera edge that writes a frame's first word into the FIFO leaves the frame
  uncounted in `LOST` and without a number. It also has the other five faults above. The current RTL fixes
  them.
- The capture-reset ECO that was prepared for release 1.0.1 is no longer built: `eco/`, `scripts/eco_cones.py`
  and the configurations `swa_stream_eco` and `swa_top_eco` run at commit 34ac945 (document *Capture-reset
  ECO*).
- Weaknesses of the current RTL that no test shows: the FIFO margins of the write path are derived by hand
  (document *Annan-SWA*, section Sharing the block buffer), and no bench measures the FIFO's occupancy; a
  capture reset pulse too short to clear both synchronizer flops that catch it could reach one domain and not
  the other; after a capture reset the drop ends only once the capture clock has run again (the stream is not
  busy meanwhile).
- The kit's extra DRC rules (latch-up among them) and its density rules are not run at the top. The extra
  rules ran flat for more than 4 hours 39 minutes on build F without a verdict, and a release over 10,000
  cells leaves them out. There is no metal fill.
- The stricter antenna deck lists two gates of the SRAM in u_cmd at a ratio of 202.9 on Metal3 (limit 200,
  up to 220 allowed) in release 1.0.1. No gate is above 220.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.

## Release 1.0.1

Release 1.0.1 is commit 42de674. It changes the hand-off and the flow's inputs, not the design, so its figures
are those of release 1.0.

- Signed off: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--release` from a
  clean checkout of commit 42de674 with `build/` empty (build H) ended with status 0: both levels give
  SIGNOFF PASS under `--release`, compared with `runs/signoff.csv` in the same run, and every own script passes.
- Wall time of build H: the partition 29 min, its sign-off 20 min beside the top's build, the top with its
  views 134 min (placement 8, clock tree 5, route 43, ECO 62), the top's sign-off 98 min with the own
  scripts (102 min, the stricter antenna deck included) beside it, 265 min in all (run record *Build H:
  release 1.0.1*).
- Delivered, under `handoff/`: the LEF, Liberty (slow, typical, fast) and SDC of `swa_top` and of `swa_stream`,
  each with a generator header, and for each level and the sky130 reference a manifest with the size and
  SHA-256 of every hand-off file. The netlists (logical and for LVS), GDS, DEF and SPEF are built, not
  committed: `make signoff` writes them to `build/handoff/`. Build H's GDS, DEF, SPEF and netlists have the
  checksums of the committed manifests, and `rebuilt` proves the committed views and manifests equal to build
  H's (8 of 8 at the top, 7 of 7 in the partition).
- The top's stages read the partition's Liberty views in the same fixed arc order as the hand-off views.
- The integrator's guide is document *Integration*; document *Release notes* lists the changes and the history
  of builds.
