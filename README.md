# Annan-SWA on IHP SG13G2

Annan-SWA is a four-camera capture-to-NVMe write aggregator. Each of four genlocked cameras streams 32-bit
words at 74.25 MHz into its own stream partition (`swa_stream`, placed four times), which packs them into
8 KB blocks with a CRC-32 in two 1024x64 SRAM macros. The top (`swa_top`) writes an NVMe Write command for every
block into its submission queue, lets the SSD fetch data through a 128-bit fetch port, matches out-of-order
completions against a 16-entry tag table, retires blocks in frame order and keeps an index of every block. It
runs at 103 MHz (9.7 ns) and is configured over AHB-Lite. This repository ports it from sky130 to IHP SG13G2.

![swa_stream routed](runs/swa_stream_route.png)

The specification is in `doc/` (start at `doc/index.rst`; ports and registers in `doc/interface.rst`).

## Status

The design is not signed off. The release build is `make signoff` from a clean checkout of commit 752aa63 with an
empty build folder (`NUM_THREADS=8`, `SIGNOFF_JOBS=13`, `SIGNOFF_JOBS_STREAM=6`, `SIGNOFF_ARGS=--record`),
started at 13:04 UTC on 2026-12-24 (`runs/release_1_0.rst`). Later commits change only the bench, hand-off
views, documents and records, and synthesis is stamped with what it reads, so they rebuild nothing.

- `swa_stream` gives SIGNOFF PASS (31 checks) in a full sign-off run at commit 9fb8f40 on the release build's
  partition. In the release run itself it gave SIGNOFF OPEN, because the bench of 752aa63 missed the FIFO's
  Gray-bit fault; the bench's `short_frames` run now catches it (`doc/verification.rst`). The partition's GDS
  and views are the same, by checksum, as in the build of commit ed1bc20.
- `swa_top` fails sign-off on the release build. Its run had not ended when this was written, but two checks
  had failed: `routing` (9,854 Min_Area faults on Metal2 to Metal4 and one NS_Metal on Metal2, because the
  ECO's extraction between rounds dropped the router's patches) and `rebuilt` (the committed views were the
  previous build's; this build's are committed in f507e6e). Every other check it had judged by 16:19 passed, slack
  (42 of 42 items), electrical, IR drop and mutants among them. Commit 6c6cfad extracts from a copy, which keeps the patches; it
  has not been built yet. LVS passed (12 of 12 items); DRC and faults of the top had not been reported.
- Own scripts on the release build: cell count, four-state and skew pass; flat timing fails by 0.017 ns.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | partition sign-off |
| uncontended fetch latency | at most 10 cycles | 9 | same |
| swa_stream setup and hold slack | at least 0 | +0.182 ns (slow, max RC), +0.035 ns (fast, min RC) | same |
| swa_stream DRC, LVS, antennas, routing | clean | clean | same |
| swa_stream static IR drop | at most 2.0% | passes (estimate, supplies ideal at the TopMetal1 pins) | same |
| swa_stream die area goal | at most 1,730,000 um2 | 1,688,510 um2 | same |
| swa_stream mutants, own and partition bench | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | same |
| swa_stream mutants, top bench alone (release) | 26 of 30 | 24 of 30, 19 of 20 | `signoff/pending` |
| swa_top setup and hold slack, both modes | at least 0 | passes (42 of 42 items) | top sign-off, release run |
| swa_top routing | clean | fails: 9,854 Min_Area, 1 NS_Metal | same |
| swa_top ECO | no routing violation | 0 violations, no setup, hold or SRAM-input miss after round 2 | `9_eco.log` |
| core clock skew over both levels | at most 0.7 ns | 0.621 ns at slow (max RC), 0.304 ns at fast (min RC) | `make skew` |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.314, 2.428, 1.817 ns at slow | same |
| flat timing across both levels | at least 0 | setup -0.017 ns (func, slow), hold +0.188 ns | `make flat-timing` |
| placed cells, all levels | 77,000 within 10% | 78,972 (4 x 15,145 + 18,392) | `make count-cells` |
| final cells, all levels | reported | 99,783 (4 x 18,247 + 26,795) | same |
| four-state, RTL and final netlists | no control output unknown | passes | `make four-state four-state-netlist` |

The figures come from the release run unless a row says otherwise. SRAM timing is the kit's Liberty, and the
IR figures rest on supplies held ideal at the pins, so they are estimates. `runs/` holds the run records, the
layout pictures and `runs/signoff.csv`.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, early sign-off of both levels |
| `tests/run_bench.sh` | builds the testbench once with Verilator and runs its ten runs; with `--extra signoff/swa_stream.toml` it also builds and runs the partition bench |
| `make LEVEL=swa_stream gds` | one level from RTL through synthesis, scan, floorplan, grid, placement, scan stitching, clock tree and routing to GDS (`LEVEL=swa_top` for the top) |
| `make LEVEL=swa_top eco` | the ECO stage on a routed level: at the top slew, load, clock balance and timing repair on the extracted parasitics, then a sizing round on its own routes; in the partition the drivers into its macros; reroute of what changed |
| `make LEVEL=swa_stream abstract` | LEF and Liberty views of the partition for the top, one session per corner |
| `make model` | the Murphi models of the command and completion protocol (about 7 minutes) |
| `make ref` | the sky130 reference netlist from the same RTL |
| `signoff run signoff/swa_stream.toml` | the sign-off command in full on a level |
| `make signoff` | both levels to GDS, the hand-off views and the reference netlist, the sign-off command on each level (the partition's while the top is built), and the project's own scripts beside the top's run (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- `swa_top` routing: the ECO of commit 6c6cfad, which keeps the router's patches, must be built and signed
  off, and the one NS_Metal fault explained (`runs/release_1_0.rst`).
- Flat timing: setup -0.017 ns from the partition's `sts_lines[9]` to the enable of u_ahb's register-file
  gate. The top's sign-off, which reads the partition's timing view, passes this path, and the ECO sizes gating
  paths in that view only.
- The register-file gate of u_ahb is still cloned in the tree stage, and the clone's net is read without
  parasitics (`runs/release_1_0.rst`).
- `swa_stream` mutants at a release: 24 of 30 by the top's bench alone (bar 26). Three survivors change only
  partition pins that the top's bench cannot observe, because the design check forbids a bench that reads
  `dut.u_stream0`, and three are unreachable (`doc/verification.rst`).
- Idle power, scan shift and trace on the release build were still running.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.
