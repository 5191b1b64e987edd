include = ["signoff/swa_stream_eco.limits.toml", "signoff/swa_stream.common.toml"]
design = "build/eco/designs/swa_stream_eco.json"

# The partition after the capture-reset ECO. Its sources are the released ones with eco/rtl.patch and
# eco/bench.patch applied by make eco-src, and its layout is the ECO of the released partition.
[files]
synth = "build/swa_stream_eco/1_synth.v"
odb = "build/swa_stream_eco/eco.odb"
gds = "build/swa_stream_eco/final.gds"

# The ECO starts from the released partition's database. Its cells stay in place; the copied cones and the
# new registers go into free sites, and the gates that the ECO leaves without a load are removed.
[frozen]
start = "build/swa_stream/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released layout of swa_stream"

[[goal]]
figure = "cells_moved"
max = 0

# make eco-cones: 125 gates in the cones of the 8 new and 48 changed registers and of two clock-gate enables
# in the patched RTL's synthesis, plus the 8 registers
[[goal]]
figure = "cells_added"
max = 133
