# sky130 reference netlist

The reference netlist `swa_top_sky130.v` is built by `make ref` (`flow/ref/synth_ref.tcl`) and copied by
`make handoff` into `build/handoff/ref/` with a generator line added. It is not committed; `manifest.txt`
here gives its checksum. It is synthesized by Yosys from the same RTL as the IHP netlists, with the wrappers
of `rtl/sky130/` (memories, clock gate, synchronizer) in place of those of `rtl/ihp/`.

| item | value |
|---|---|
| kit | sky130A under `$PDK_ROOT` |
| standard cells | sky130_fd_sc_hd, typical corner `tt_025C_1v80` |
| memories | 36 sky130_sram_2kbyte_1rw1r_32x512_8 and 2 sky130_sram_1kbyte_1rw1r_32x256_8 from sky130_sram_macros |
| cells kept out | the probe and lpflow cells |

The netlist serves the trace comparison only and is not placed.
