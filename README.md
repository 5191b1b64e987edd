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

The design is not signed off, although its partition is. RTL was frozen at commit 50eb35e. Commit 190beb6 changed the capture side after two cases of a
second plan review failed their directed tests (a frame overflowing the FIFO was stored with words missing,
and a stream enabled in mid-frame had no rule): a frame is now stored whole or not at all
(the interface specification, section Capture port, and the design review, section Second review). Coverage runs in CI.

Both levels were built from synthesis at commit dccde52 (`opt -keepdc` in synthesis). The ECO stages of both
levels were run again at commit 5e2f259, on the same routed databases, and run through the sign-off command in
both modes.

The partition `swa_stream` gives SIGNOFF PASS. The top `swa_top`, in its full sign-off run on the ECO of commit 5e2f259, passes
every check that had finished by this commit, setup (+0.219 ns), hold (+0.114 ns), slew and load among them,
except LVS, whose item for the partition erred because the partition's own sign-off ran at the same time and
had emptied the folder that the item reads; LVS run alone afterwards (`--only lvs`) passes. Its DRC deck was
still running at this commit, with every part finished so far clean, so the top is not signed off. Of the project's own scripts,
trace, scan shift, four-state and clock skew pass, and flat setup at the AHB input ports, idle power and the
final cell count miss. Every miss stands in `signoff/pending` with its figure and cause.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188.0 | bench of the sign-off runs of both levels |
| uncontended fetch latency | at most 10 cycles | 9 (7 with the source's clock running) | same |
| bench runs on RTL and both netlists | all pass | 9 of 9 and the partition bench; gate simulation passes at both levels | same |
| mutants caught | 85% of 30, 70% of 20 control | swa_top 100% and 95%; swa_stream 90% and 90% (76.7% and 90% without the partition bench, which a release does not count) | same |
| coverage, lines and branches | 90% | swa_top passes (99.7% and 98.9% in the run of dccde52, with the same RTL and bench); swa_stream 99.5% and 97.9% | same |
| placed cells, all levels | about 77,000 | 78,527 (4 x 15,145 + 17,947) | `5_place.txt` of both levels |
| swa_stream setup and hold slack | at least 0 | +0.072 ns (slow), +0.034 ns (fast) | sign-off run of swa_stream |
| swa_stream clock skew and insertion | 0.7 ns, 2.6 ns in the partition | 0.41 ns, 1.73 ns | `make eco-report` |
| swa_stream DRC and LVS | clean | clean | sign-off run of swa_stream |
| swa_stream static IR drop | at most 2.0% | 0.04% (estimate, grid fed at every top strap) | same |
| swa_stream utilization | 52% | 53.2% placed, 57.3% routed | `5_place.txt`, `make count-cells` |
| swa_top routing, LVS | clean | routing clean; LVS clean (run alone) | sign-off runs of swa_top |
| swa_top DRC | clean | not finished on the GDS of 5e2f259 (finished parts clean); clean on the GDS of 6758210 | sign-off runs of swa_top |
| swa_top setup and hold slack | at least 0 | +0.219 ns (slow), +0.114 ns (fast) | sign-off run of swa_top |
| swa_top slew and capacitance | Liberty limits | pass | same |
| swa_top clock-pin slew at typical | at most 150 ps | passes | same |
| swa_top static IR drop | at most 1.0% | passes (estimate, grid fed at every top strap) | same |
| swa_top utilization | 50% at placement | 50.3% placed, 51.3% after the ECO | `5_place.txt`, `make count-cells` |
| core clock skew over both levels | at most 0.7 ns | 0.634 ns at slow, 0.478 ns at fast | `make skew`, nominal RC |
| insertion delay, to a partition pin, inside a partition | 5.1, 2.5 and 2.6 ns | 4.03, 2.30 and 1.73 ns | same |
| flat timing across the levels, both modes | at least 0 | setup -0.032 ns (slow, 3 endpoints from AHB inputs), hold +0.025 ns (fast) | `make flat-timing`, nominal RC |
| idle standard-cell power | at most 15% of the sustained workload's | 16.7% (11.9 mW against 71.3 mW, typical corner) | `make idle-power` |
| trace against the sky130 reference netlist | every port equal every cycle | 15,338 cycles, all equal | `make trace` |
| scan shift through every chain | all chains | 10 chains in swa_stream, 48 at the top, all pass | `make scan-shift` |
| no control output unknown after reset | none | none, on RTL and on both ECO netlists | `make four-state four-state-netlist` |
| placed cells, final databases | about 77,000 | 103,246 (4 x 18,835 + 27,906) | `make count-cells` |

The figures come from the build of commit dccde52 (`make LEVEL=swa_stream gds final-report eco-report
abstract`, then the same for `swa_top`), with the ECO, GDS and reports of both levels made again at commit
5e2f259 (`make LEVEL=LEVEL eco gds eco-report`). Their ECO databases are what the sign-off command (`signoff run
signoff/LEVEL.toml`, both modes, all corners) and the own scripts (`make -k scripts`) read. The flat timing
and skew scripts read the flow's nominal-RC SPEF, whereas the sign-off command scales its extraction by 1.12
at slow and 0.88 at fast. Flat timing also references the top's input delays to the register nearest the mean
clock arrival of both levels (3.978 ns at slow), where the top's own sign-off takes its own registers' (3.59 ns),
so its AHB input paths read 0.39 ns worse there. SRAM timing is the kit's
Liberty, and the IR figures rest on grids fed at every top strap, so they are estimates. `runs/` holds the run
records and the layout pictures.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, early sign-off of both levels |
| `tests/run_bench.sh` | builds the testbench once with Verilator and runs its nine runs; with `--extra signoff/swa_stream.toml` it also builds and runs the partition bench |
| `make LEVEL=swa_stream gds` | one level from RTL through synthesis, scan, floorplan, grid, placement, scan stitching, clock tree and routing to GDS (`LEVEL=swa_top` for the top) |
| `make LEVEL=swa_top eco` | the ECO stage on a routed level: at the top slew, load, clock balance and timing repair on the extracted parasitics, then a sizing round on its own routes; in the partition the drivers into its macros; reroute of what changed |
| `make LEVEL=swa_stream abstract` | LEF and Liberty views of the partition for the top, one session per corner |
| `make model` | the Murphi models of the command and completion protocol (about 7 minutes) |
| `make ref` | the sky130 reference netlist from the same RTL |
| `signoff run signoff/swa_stream.toml` | the sign-off command in full on a level |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own scripts (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- swa_top: the full sign-off run of the ECO of commit 5e2f259 had not finished its DRC deck at this commit, and
  its LVS item for the partition must be judged again in a run that does not overlap the partition's run.
  `runs/signoff.csv` still holds the top's figures of commit 6758210, so the next full run of the top needs
  `--record`.
- swa_stream mutants: 27 of 30 are caught with the partition bench, but 23 of 30 by the top's bench alone, which
  is what a release counts. The block fields between announcements and the first frame after a capture reset
  are checked only in the partition bench.
- Flat timing: setup misses by 0.032 ns at slow on 3 endpoints, all from AHB input ports into u_ahb. The top's
  constraints reference its input delays to a register picked near the mean clock arrival; over the flat design's
  registers that register's clock arrives at 3.978 ns, while the top's own registers average 3.59 ns, where
  sign-off passes the same paths. The ECO's clock balance delayed 269 clock nets and moved that reference later.
- Idle power: 16.7% of the sustained workload's, against 15%. 8.4 mW of the idle 11.9 mW is clock power, most of
  it on the top's free trunk into the clock gates of u_ahb and u_router, the top's register tree and the
  partitions' camera trees, and 3.5 mW is the internal power of registers on running clocks.
- Final cell count: 103,246, 34% over 77,000, because the clock trees, repair, hold, scan-hop delay and antenna
  cells add about 24,700 to the placed 78,527.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.
- `make signoff` has not been run end to end from a clean checkout; the build above ran its steps one level at
  a time in a kept build folder. `make scripts-fails` last ran on the build of dccde52, where every script failed
  its bad input, and no script has changed since.
