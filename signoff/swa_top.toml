include = ["signoff/swa_top.limits.toml", "signoff/swa_top.common.toml"]
design = "designs/swa_top.json"

# The kit's latch-up deck had not finished on the flat top after the default 180 minutes in the run on
# build C, so every time-out is tripled.
patience = 3

# The kit's extra rules (latch-up among them) run flat on one thread each. On the flat top of build F the
# latch-up decks LU.c/LU.c1 and LU.d1 were still running after 4 h 39 min and 2 h 28 min, so no top run
# finished. A release of over 10,000 cells leaves them out; every top run does the same, and each run prints
# that it did. The partition's runs keep them.
[decks]
extra_rules = false

# the layout judged: the ECO of the routed top by default, or a stage's database for early drafts (-D stage=5_place)
[vars]
stage = "eco"

[files]
synth = "build/swa_top/1_synth.v"
odb = "build/swa_top/$stage.odb"
gds = "build/swa_top/final.gds"

# the hardened partition, by the views written from its own layout
[[macro]]
name = "swa_stream"
lef = "build/swa_stream/swa_stream.lef"
gds = "build/swa_stream/final.gds"
lib = { slow = "build/swa_stream/swa_stream_slow_1p08V_125C.lib", typical = "build/swa_stream/swa_stream_typ_1p20V_25C.lib", fast = "build/swa_stream/swa_stream_fast_1p32V_m40C.lib" }

# hand-off views, as make handoff writes them
[[rebuilt]]
committed = "handoff/swa_top/*.lef"
built = "build/handoff/swa_top/*.lef"

[[rebuilt]]
committed = "handoff/swa_top/*.lib"
built = "build/handoff/swa_top/*.lib"

[[rebuilt]]
committed = "handoff/swa_top/*.sdc"
built = "build/handoff/swa_top/*.sdc"

[[rebuilt]]
committed = "handoff/swa_top/manifest.txt"
built = "build/handoff/swa_top/manifest.txt"

[[rebuilt]]
committed = "handoff/ref/manifest.txt"
built = "build/handoff/ref/manifest.txt"

# own faults
[[fault]]
patch = "tests/faults/router_cmd_busy_and.patch"
fails = "bench"

# The trace compares the final netlists with the reference, which a copy of a build over 3 GB leaves out
# unless they are named.
[[fault]]
patch = "tests/faults/trace_reference_three_stages.patch"
needs = ["build/swa_top/eco.v", "build/swa_stream/eco.v", "build/ref/swa_top_sky130.v"]
build = "make ref"
command = "make trace"
says = "trace FAIL"
release = true
