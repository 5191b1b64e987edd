include = ["signoff/swa_stream.limits.toml", "signoff/swa_stream.common.toml"]
design = "designs/swa_stream.json"

# the layout judged: the ECO of the routed partition by default, or a stage's database for early drafts (-D stage=5_place)
[vars]
stage = "eco"

[files]
synth = "build/swa_stream/1_synth.v"
odb = "build/swa_stream/$stage.odb"
gds = "build/swa_stream/final.gds"

# hand-off views, as make handoff writes them
[[rebuilt]]
committed = "handoff/swa_stream/*.lef"
built = "build/handoff/swa_stream/*.lef"

[[rebuilt]]
committed = "handoff/swa_stream/*.lib"
built = "build/handoff/swa_stream/*.lib"

[[rebuilt]]
committed = "handoff/swa_stream/*.sdc"
built = "build/handoff/swa_stream/*.sdc"

[[rebuilt]]
committed = "handoff/swa_stream/manifest.txt"
built = "build/handoff/swa_stream/manifest.txt"

# own faults
# The core side sees the write pointer one word ahead at 2 modulo 4 and one behind at 3 modulo 4. The bench
# run short_frames catches it: the camera pauses at 2 modulo 4 after three of its frames, so an extra stale
# word is read, the line gaps of the last frame pause at every pointer value, and the run stops at 3 modulo 4,
# so the last word stays in the FIFO (Verification, section Partition bench).
[[fault]]
patch = "tests/faults/fifo_pointer_binary_bit.patch"
fails = "bench"

# The crossings are searched in the scan stage's netlist, copied where the layout would be, since these
# faults need no layout. That netlist has no chains yet, so an item is named.
[[fault]]
name = "fifo_pointer_binary_bit_crossing"
patch = "tests/faults/fifo_pointer_binary_bit.patch"
build = "make LEVEL=swa_stream NUM_THREADS=2 scan && cp build/swa_stream/2_scan.odb build/swa_stream/eco.odb"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/sync_first_stage_output.patch"
build = "make LEVEL=swa_stream NUM_THREADS=2 scan && cp build/swa_stream/2_scan.odb build/swa_stream/eco.odb"
fails = "crossings:synchroniser/u_fifo.write_gray"

# Scan shift reads the stitched netlist of the patched partition, written over final.v, because routing
# it takes longer than a fault's build may. Shifting needs no clock tree, and the stitched netlist of the
# unpatched partition passes. The clean copy shifts the routed final.v, which a copy of a build over 3 GB
# leaves out unless it is named.
[[fault]]
patch = "tests/faults/clock_gate_test_pin_on_enable.patch"
needs = ["build/swa_stream/final.v"]
build = "make LEVEL=swa_stream NUM_THREADS=2 stitch && STITCH_DB=build/swa_stream/6_stitch.odb STITCH_V=build/swa_stream/final.v openroad -exit -no_init -no_splash -threads 2 tests/faults/stitched_netlist.tcl"
command = "scripts/scan_shift.sh --level swa_stream --netlist build/swa_stream/final.v"
says = "scan_shift swa_stream FAIL"
release = true
