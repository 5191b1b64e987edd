# Annan-SWA on IHP SG13G2

Annan-SWA is a four-camera capture-to-NVMe write aggregator. Each of four genlocked cameras streams 32-bit
words at 74.25 MHz into its own stream partition (`swa_stream`, placed four times), which packs them into
8 KB blocks with a CRC-32 in two 1024x64 SRAM macros. The top (`swa_top`) writes an NVMe Write command for every
block into its submission queue, lets the SSD fetch data through a 128-bit fetch port, matches out-of-order
completions against a 16-entry tag table, retires blocks in frame order and keeps an index of every block. It
runs at 103 MHz (9.7 ns) and is configured over AHB-Lite. This repository ports it from sky130 to IHP SG13G2.

<img src="runs/build_v_swa_top_route.png" width="480" alt="swa_top routed, release 1.2 (build X, whose top GDS is build V's byte for byte)">

The specification is in `doc/` (start at document *Annan-SWA*; ports and registers in document *Interface*).

## Status

Release 1.2 is commit f919b0e, and it is signed off: a clean `make signoff --release` of that commit (build X)
ended with status 0, with SIGNOFF PASS at both levels, every own script passing and the views in `handoff/`
rebuilt (section Release 1.2; run record *Build X: release 1.2*).

Release 1.2 holds two repairs of release 1.1. The first mends a fault against document *Interface*: a camera
held in capture reset while its stream was enabled and disabled kept `STATUS.busy` set, and the ring registers
of its stream refused, until the reset ended (run record *Build K: the held capture reset*). The test that
shows it, the last phases of the `cam_reset` runs, passes in build X on the RTL and, in the sign-off command's
gate-level runs, on each level's final netlist. The second places a diode beside every SRAM input that no tie
cell holds and beside every gate that an input port drives, at the top, because the kit's antenna deck, made
stricter so that it counts only the diodes and drivers that the lower metal joins, read 227 against 200 at the
input buffer of `ahb_hready` in a top built from commit c9fec5c (run record *Builds T and U: diodes at the SRAM
inputs and behind the top's input ports*). The top's ECO runs each round after the first in an OpenROAD session
of its own, and build X wrote the same database after every round as two earlier runs of the stage (run record
*Builds V and W: the top ECO in sessions of its own*).

The figures below for release 1.2 come from build X at commit f919b0e; main has changed only documents and run
records since.

| target | limit | release 1.2 (build X, commit f919b0e) | release 1.1 (build J) |
|---|---|---|---|
| sustained capture rate (`bench_sustained_mbps`) | at least 1188 MB/s | 1188 | 1188 |
| uncontended fetch latency, every request that finds the router idle | at most 10 cycles | missed: up to 16 cycles for a request made within a few cycles of a slot release that restarts a stopped write path (directed sweep, section Open); 10 in the bench runs (`bench_max_fetch_latency_cycles`) | the same miss; 10 in the bench runs |
| swa_stream mutants, own bench | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| swa_stream coverage | 90% | lines 99.2%, branches 99.1% | lines 99.2%, branches 99.1% |
| swa_top mutants, own bench | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 (one equivalent) | 29 of 30, 19 of 20 (one equivalent) |
| swa_top coverage | 90% | lines 99.5%, branches 98.7% | lines 99.5%, branches 98.7% |
| swa_stream setup and hold slack | at least 0 | +0.081 ns (slow, max RC), +0.042 ns (fast, min RC) | +0.118 ns (slow, max RC), +0.041 ns (fast, min RC) |
| swa_stream DRC, LVS, antennas, routing | clean | clean; DRC on the kit's main rules | clean; DRC on the kit's main rules |
| swa_stream static IR drop | at most 2.0% | 0.042% (estimate, supplies ideal at the TopMetal1 pins) | 0.045% (estimate) |
| swa_stream die area goal | at most 1,730,000 um2 | 1,684,525 um2 | 1,684,525 um2 |
| swa_top setup and hold slack, both modes | at least 0 | +0.091 ns (slow, max RC), +0.057 ns (fast, min RC) | +0.142 ns (slow, max RC), +0.070 ns (fast, min RC) |
| swa_top slew, capacitance, fanout | at most the Liberty limits | passes (19 of 19 items) | passes (19 of 19 items) |
| swa_top routing, LVS | clean | routing 6 of 6, LVS 12 of 12 | routing 6 of 6, LVS 12 of 12 |
| swa_top DRC | clean | clean on the kit's main rules; extra rules and density not run | clean on the kit's main rules; extra rules and density not run |
| swa_top static IR drop | at most 1.0% | 0.119% (estimate, supplies ideal at the TopMetal2 pins) | 0.099% (estimate, supplies ideal at the TopMetal2 pins) |
| swa_top die area goal | at most 15,170,000 um2 | 15,066,233 um2 | 15,066,233 um2 |
| core clock skew over both levels | at most 0.7 ns | 0.656 ns at slow (max RC), 0.305 ns at fast (min RC) | 0.654 ns at slow (max RC), 0.328 ns at fast (min RC) |
| insertion: all, to a partition pin, inside a partition | 5.1, 2.5, 2.6 ns | 4.255, 2.288, 1.794 ns at slow | 4.530, 2.376, 1.884 ns at slow |
| flat timing across both levels | at least 0 | setup +0.182 ns (func, slow), hold +0.012 ns (fast) | setup +0.241 ns (func, slow), hold +0.016 ns (fast) |
| idle standard-cell power | at most 15% of sustained | 12.1% (7.629 mW idle against 63.002 mW sustained, typical; estimate) | 10.1% (6.305 mW idle against 62.142 mW sustained, typical; estimate) |
| scan shift through every chain | every chain | 48 chains at the top (10 in each partition), longest 478 | 48 chains at the top (10 in each partition), longest 478 |
| trace against the sky130 reference | every cycle equal | 15,330 cycles, every port equal | 15,330 cycles, every port equal |
| placed cells, all levels | 77,000 within 10% | 80,219 (4 x 15,359 + 18,783, +4.2%) | 80,168 (4 x 15,362 + 18,720, +4.1%) |
| four-state, RTL and final netlists | no control output unknown | passes, 1,161 cycles on the RTL and on the final netlists | passes, 1,161 cycles on the RTL and on the final netlists |

Power of the sustained workload in build J is 17.3 mW for a partition on its own bench and 85.9 mW for the whole
block (typical corner), and 17.1 mW and 86.7 mW in build X. IR drop and power rest on the typical corner with
supplies held ideal at the pins, and SRAM timing on the kit's Liberty, so those figures are estimates. The mutant
and coverage figures come from the sign-off runs of each build. `runs/` holds the run records, the routed layout
pictures of build J (`runs/swa_*_route.png`), of build K (`runs/build_k_*_route.png`; its partition is release
1.2's byte for byte) and of the tops of builds N and V (`runs/build_n_swa_top_route.png`,
`runs/build_v_swa_top_route.png`; build V's top GDS is release 1.2's byte for byte), written by
`flow/steps/layout_picture.py` from each GDS, the clock tree figures of build J (`runs/clock_tree_release.rst`)
and `runs/signoff.csv` (the figures that builds J and X were compared with, written by build I's runs with
`--record`, and the top's `excepted_endpoints` from build U); document *Release notes* gives the history of builds.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, `jq` and `tclsh`, with the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow scripts'
platforms under `$FLOW_HOME`. `rumur` (Debian) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the test command: wrapper check, swa_stream through global placement with the floorplan and scan check, lock, design, bench, coverage and mutants of both levels, the top's planted faults (`faults`, those not kept for a release), early sign-off of both levels |
| `tests/run_bench.sh` | builds the top's testbench once with Verilator and runs its twelve runs; with `--design designs/swa_stream.json` the partition's bench and its twelve runs |
| `make LEVEL=swa_stream gds` | one level from RTL through synthesis, scan, floorplan, grid, placement, scan stitching, clock tree and routing to GDS (`LEVEL=swa_top` for the top) |
| `make LEVEL=swa_top eco` | the ECO stage on a routed level: at the top slew, load, clock balance and timing repair on the extracted parasitics, then up to four sizing rounds on its own routes, each in a session of its own; in the partition the drivers into its macros and the capture side's reset tree; reroute of what changed |
| `make LEVEL=swa_stream abstract` | LEF and Liberty views of the partition for the top, one session per corner |
| `make model` | the Murphi models of the command and completion protocol (about 7 minutes) |
| `make ref` | the sky130 reference netlist from the same RTL |
| `signoff run signoff/swa_stream.toml` | the sign-off command in full on a level |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, DEF, SPEF, SDC and a manifest of each level and of the sky130 reference, from the final databases, into `build/handoff/`; `make handoff-update` copies the committed views (LEF, Liberty, SDC, manifests) to `handoff/`, `make handoff-check` reads them back against the built netlists |
| `make scripts` | the own scripts: cell count, four-state, skew, flat timing, idle power, scan shift, trace and the stricter antenna deck (`make antenna-strict`, about 30 minutes); `make clock-figures` then writes `runs/clock_tree_release.rst` |
| `make signoff` | both levels to GDS, the hand-off views and the reference netlist, the sign-off command on each level (the partition's while the top is built), and the project's own scripts beside the top's run (`make scripts`; `make scripts-fails` shows each failing its bad input) |

Generated files go to `build/`. Nothing in it is committed.

## Open

- The top's last two ECO rounds change no cell while setup stays at -0.026 ns on the ECO's own extraction, which
  costs about 8 minutes (build X). The ECO's extraction reads the AHB-Lite address-phase paths about 0.1 ns worse
  than sign-off, and they stay the top's tightest (`ahb_hsize[0]` to `u_ahb/read_select[10]`, -0.014 ns on the
  ECO's extraction; `read_select[11]`, +0.091 ns at sign-off, build X).
- The partition's ECO stage ends with a summary line of `worst hold -0.769 ns` (build X), timed in the ECO's
  session while some nets lack a route to some of their pins (EST-0026 warnings, not traced further); its
  reports on the extracted parasitics read +0.012 ns at fast, and sign-off +0.042 ns. The summary line's method
  was not changed.
- The useful-skew step reads its delay chains 0.12 to 0.16 ns shorter than sign-off does, for a cause not found;
  its bounds keep 0.15 ns for it (run record *Builds L to N: useful skew at the AHB-Lite front end*). Build X's
  clock skew over both levels is 0.656 ns against 0.7.
- Surviving mutants, within the bars (document *Verification*, section Mutants and coverage): in the partition a
  block macro's write enable, the `!entry_valid[0]` term of `new_prompt` held at one (reached only by a grant one
  cycle earlier than the router gives) and `release_held`; at the top `outstanding < PROMPT_LEAD` held at one and
  the `mode == FLUSH` term of `busy`, which change no figure that the specification states.
- Release 1.0.1 misses the capture-reset rule of document *Interface*: a capture reset up to about 8.5 core cycles
  (82.8 ns) after the camera edge that writes a frame's first word into the FIFO leaves the frame uncounted in
  `LOST` and without a number. It also has the other five faults above. Release 1.1 fixes them.
- The capture-reset ECO that was prepared for release 1.0.1 is no longer built: `eco/`, `scripts/eco_cones.py` and
  the configurations `swa_stream_eco` and `swa_top_eco` run at commit 34ac945 (document *Capture-reset ECO*).
- The uncontended fetch latency misses its bound of 10 cycles in one case, in releases 1.1 and 1.2 alike. When
  the release of a held slot restarts a write path that had stopped while the FIFO filled, capture writes go first
  while the FIFO holds 12 words or more, and a request for the stream's other slot made from 3 cycles before to
  about 7 cycles after the release takes more than 10 cycles from about 10 words at the release and 16 cycles from
  26 words (document *Interface*, section Latency). A directed sweep at the partition and at the top showed it,
  outside the benches; no bench run makes such a request, so `bench_max_fetch_latency_cycles` reads 10.
- The same sweep dropped frames while a slot was free: a burst that starts as the release of a held slot restarts
  the write path with 20 words or more in the FIFO leaves capture about 3 of its macro cycles, and the FIFO
  overflows (document *Interface*, section Contention). No bench run covers it.
- Weaknesses of the current RTL that no test shows: the FIFO margins of the write path are derived by hand
  (document *Annan-SWA*, section Sharing the block buffer), and no bench measures the FIFO's occupancy; a capture
  reset pulse too short to clear both synchronizer flops that catch it could reach one domain and not the other;
  after a capture reset the drop ends only once the capture clock has run again (the stream is not busy
  meanwhile); a release of a slot that holds no announced block is not defined.
- Weaknesses of the benches: the rule that a quiet stream read 8 cycles before takes exactly 7 cycles assumes an
  empty FIFO, which does not hold while both slots are held and a frame waits, so the runs keep such reads apart;
  the test-mode reset in the partition's overflow run judges only the pins in reset, because the netlist's clock
  gates change every register behind them in test mode; the top's model clears `STATUS.overflow` on a capture
  reset, while the RTL and document *Interface* keep it until a core reset (no run combines the two).
- The kit's extra DRC rules (latch-up among them) and its density rules are not run at the top. The extra rules
  ran flat for more than 4 hours 39 minutes on build F without a verdict, and a release over 10,000 cells leaves
  them out. There is no metal fill.
- The stricter antenna deck passes at both levels of release 1.2 (build X) with no gate above 220. The partition
  has no gate from 200 up; the top has two markers at 200.7 on Metal4, at one u_index nor2b_1 (`u_index/_3153_`).
  A ratio up to 220 may stand, so no route was changed. CI builds no routed layout, so only `make antenna-strict`
  (part of `make signoff`) can show such a net.
- CI's early run of swa_stream reads a database from before scan stitching, so one scan exception matches no path
  there; it stands in `signoff/pending` and passes in the full run.

## Release 1.2

Release 1.2 is commit f919b0e. Document *Release notes*, section Release 1.2, lists its changes.

- Signed off: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=3 SIGNOFF_ARGS=--release` from a
  clean checkout of commit f919b0e with `build/` empty (build X) ended with status 0: both levels give
  SIGNOFF PASS under `--release`, compared with `runs/signoff.csv` in the same run, and every own script passes.
- Wall time of build X: the partition 15 min, its sign-off 12 min beside the top's build, the top with its
  views 71 min (placement 4, clock tree 2, route 16, ECO 41), the top's sign-off 69 min (52 of them the release
  faults) with the own scripts (70 min, the stricter antenna deck included) beside it, 156 min in all (run
  record *Build X: release 1.2*).
- Delivered, under `handoff/` at commit f919b0e: the LEF, Liberty (slow, typical, fast) and SDC of `swa_top`
  and of `swa_stream`, each with a generator header, and for each level and the sky130 reference a manifest
  with the size and SHA-256 of every hand-off file. The netlists (logical and for LVS), GDS, DEF and SPEF are
  built, not committed: `make signoff` writes them to `build/handoff/`. Build X's GDS, DEF, SPEF and netlists
  have the checksums of those manifests, `rebuilt` proved the views and manifests equal (8 of 8 at the top, 7
  of 7 in the partition), and `make handoff-check` passes on them.

## Release 1.1

Release 1.1 is commit 0619578. It fixes the design faults of release 1.0.1 and changes the flow (document
*Release notes*, section Release 1.1).

- Signed off: `make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_JOBS_STREAM=4 SIGNOFF_ARGS=--release` from a
  clean checkout of commit 0619578 with `build/` empty (build J) ended with status 0: both levels give
  SIGNOFF PASS under `--release`, compared with `runs/signoff.csv` in the same run, and every own script passes.
- Wall time of build J: the partition 14 min, its sign-off 11 min beside the top's build, the top with its
  views 76 min (placement 4, clock tree 2, route 16, ECO 45), the top's sign-off 44 min with the own scripts
  (74 min, the stricter antenna deck included) beside it, 164 min in all (run record *Build J: release 1.1*).
- Delivered, under `handoff/` at commit 0619578: the LEF, Liberty (slow, typical, fast) and SDC of `swa_top`
  and of `swa_stream`, each with a generator header, and for each level and the sky130 reference a manifest
  with the size and SHA-256 of every hand-off file. The netlists (logical and for LVS), GDS, DEF and SPEF are
  built, not committed: `make signoff` writes them to `build/handoff/`. Build J's GDS, DEF, SPEF and netlists
  have the checksums of those manifests, and `rebuilt` proved the views and manifests equal (8 of 8 at the
  top, 7 of 7 in the partition).
- Release 1.0.1 is commit 42de674, signed off in build H (run record *Build H: release 1.0.1*).
- The integrator's guide is document *Integration*; document *Release notes* lists the changes and the history
  of builds.
