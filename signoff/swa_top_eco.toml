include = ["signoff/swa_top_eco.limits.toml", "signoff/swa_top.common.toml"]
design = "build/eco/designs/swa_top_eco.json"

# the kit's extra rules are left out as in the released top's configuration
patience = 3

[decks]
extra_rules = false

# The top after the capture-reset ECO. Its own RTL is unchanged; it takes the partition's ECO views.
[files]
synth = "build/swa_top_eco/1_synth.v"
odb = "build/swa_top_eco/eco.odb"
gds = "build/swa_top_eco/final.gds"

[[macro]]
name = "swa_stream"
lef = "build/swa_stream_eco/swa_stream.lef"
gds = "build/swa_stream_eco/final.gds"
lib = { slow = "build/swa_stream_eco/swa_stream_slow_1p08V_125C.lib", typical = "build/swa_stream_eco/swa_stream_typ_1p20V_25C.lib", fast = "build/swa_stream_eco/swa_stream_fast_1p32V_m40C.lib" }

# The top keeps its released layout and takes the partition's new views and GDS.
[frozen]
start = "build/swa_top/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers"]
reason = "the top's released layout with the partition after the capture-reset ECO"
