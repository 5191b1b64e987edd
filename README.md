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

The design is not signed off, although both levels pass the sign-off command. RTL was frozen at commit 50eb35e.
Commit 190beb6 changed the capture side after two cases of a second plan review failed their directed tests (a
frame overflowing the FIFO was stored with words missing, and a stream enabled in mid-frame had no rule): a
frame is now stored whole or not at all (the interface specification, section Capture port, and the design
review, section Second review). Coverage runs in CI.

Both levels were built again from an empty build folder at commit 303402f, and the flow of the current commit
is the same. The sign-off command gives SIGNOFF PASS on both levels of that build: `swa_stream` (run repeated at
commit ce7ed35 with the bench's new run `pause`) and `swa_top` (run at commit b6605e5, 30 checks, DRC with the
extra rules among them). The design as a whole is not signed off, because three of the project's own scripts
miss: clock skew over both levels (0.751 ns against 0.7), idle power (16.7% against 15%) and the final cell
count (103,262 against about 77,000). Trace, scan shift, four-state and flat timing pass. Every miss stands in
`signoff/pending` with its figure and cause.

| target | limit | measured | from |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188.0 | bench of the sign-off runs of both levels |
| uncontended fetch latency | at most 10 cycles | 9 (7 with the source's clock running) | same |
| bench runs on RTL and both netlists | all pass | 10 of 10 and the partition bench; gate simulation passes at both levels | same |
| mutants caught | 85% of 30, 70% of 20 control | swa_top 100% and 100%; swa_stream 90% and 90% (76.7% and 90% without the partition bench, which a release does not count) | same |
| coverage, lines and branches | 90% | swa_top 99.8% and 98.9%; swa_stream 99.5% and 97.9% | same |
| placed cells, all levels | about 77,000 | 78,527 (4 x 15,145 + 17,947) | `5_place.txt` of both levels |
| swa_stream setup and hold slack | at least 0 | +0.072 ns (slow), +0.034 ns (fast) | sign-off run of swa_stream |
| swa_stream clock skew and insertion | 0.7 ns, 2.6 ns in the partition | 0.41 ns, 1.73 ns | `make eco-report` |
| swa_stream DRC and LVS | clean | clean | sign-off run of swa_stream |
| swa_stream static IR drop | at most 2.0% | 0.04% (estimate, grid fed at every top strap) | same |
| swa_stream utilization | 52% | 53.2% placed, 57.3% routed | `5_place.txt`, `make count-cells` |
| swa_top routing, LVS | clean | clean | sign-off run of swa_top |
| swa_top DRC, with the extra rules | clean | clean | sign-off run of swa_top |
| swa_top setup and hold slack | at least 0 | +0.390 ns (slow), +0.114 ns (fast) | sign-off run of swa_top |
| swa_top slew and capacitance | Liberty limits | pass | same |
| swa_top clock-pin slew at typical | at most 150 ps | passes | same |
| swa_top static IR drop | at most 1.0% | 0.058% (estimate, grid fed at every top strap) | same |
| swa_top utilization | 50% at placement | 50.3% placed, 51.4% after the ECO | `5_place.txt`, `make count-cells` |
| core clock skew over both levels | at most 0.7 ns | 0.751 ns at slow, 0.596 ns at fast | `make skew`, nominal RC |
| insertion delay, to a partition pin, inside a partition | 5.1, 2.5 and 2.6 ns | 4.14, 2.30 and 1.73 ns | same |
| flat timing across the levels, both modes | at least 0 | setup +0.077 ns (slow), hold +0.029 ns (fast) | `make flat-timing`, nominal RC |
| idle standard-cell power | at most 15% of the sustained workload's | 16.7% (11.9 mW against 71.3 mW, typical corner) | `make idle-power` |
| trace against the sky130 reference netlist | every port equal every cycle | 15,338 cycles, all equal | `make trace` |
| scan shift through every chain | all chains | 10 chains in swa_stream, 48 at the top, all pass | `make scan-shift` |
| no control output unknown after reset | none | none, on RTL and on both ECO netlists | `make four-state four-state-netlist` |
| placed cells, final databases | about 77,000 | 103,262 (4 x 18,835 + 27,922) | `make count-cells` |

The figures come from the build of commit 303402f from an empty build folder (`make LEVEL=swa_stream gds
final-report eco-report abstract`, then `make LEVEL=swa_top gds final-report eco-report`). Its ECO databases
are what the sign-off command (`signoff run signoff/LEVEL.toml`, both modes, all corners) and the own scripts
(`make -k scripts`) read. The flat timing and skew scripts read the flow's nominal-RC SPEF, whereas the
sign-off command scales its extraction by 1.12 at slow and 0.88 at fast. SRAM timing is the kit's Liberty, and
the IR figures rest on grids fed at every top strap, so they are estimates. `runs/` holds the run records and
the layout pictures.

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
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own scripts (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- Clock skew over both levels: 0.751 ns at slow against 0.7 (0.634 ns in the earlier build of commit 5e2f259).
  The ECO balances the tree to 0.6 ns below the latest register on its derated extraction, scaled as sign-off
  scales it, but a register group is delayed only when it lies 0.1 ns or more under that target, and the latest
  registers (u_cmd `tail`, 4.142 ns) sit 0.11 ns behind all others.
- Idle power: 16.7% of the sustained workload's, against 15%. 5.0 mW of the idle 11.9 mW is in the 202 buf_16
  that the tree builder put on the top's free branches. Commit fe16c0b sized them down (189 became buf_4) and
  widened the ECO's balance. Its build measured 14.6% idle power and 0.708 ns of skew (an earlier build with a
  lower limit on the partition pins 14.6% and 0.799 ns), but the ECO of both left shorts to VSS on Metal5 on
  one data net of u_index's macro (8 and 12). Closing the Metal5 channel beyond the macro grid's strap cured
  them in a trial on the earlier build's database but not inside the later build's ECO, so commit ce7ed35 goes
  back to the flow of 303402f (`runs/top_free_branches.rst`).
- swa_stream mutants: 27 of 30 are caught with the partition bench, but 23 of 30 by the top's bench alone, which
  is what a release counts. The block fields between announcements and the first frame after a capture reset
  are checked only in the partition bench.
- Final cell count: 103,262, 34% over 77,000, because the clock trees, repair, hold, scan-hop delay and antenna
  cells add about 24,700 to the placed 78,527.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no
  path there; it stands in `signoff/pending` and passes in the full run.
- `make signoff` has not been run as one command; the build above ran the same steps level by level from an
  empty build folder, then the sign-off command on each level, `make -k scripts` and `make scripts-fails`, in
  which every script failed its bad input. At commit ce7ed35 only the bench lists of `designs/` differ from
  303402f among the build's inputs, and synthesis of both levels gives the same netlists.
