# setup slack that hold repair must leave, which a level whose routed timing is final can raise
set hold_setup_margin 0.0
source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set sdc constraints/$::env(LEVEL)/func.sdc

read_db $out/6_stitch.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints $sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis leaves one tie cell for each module, which the macros' BIST and mask inputs load a hundred
# times over. Every load gets a tie of its own beside it.
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# clock trees
file delete $out/7_cts.clock.txt
source flow/$::env(LEVEL)/clock.tcl
puts "cts: [split_clock_fanout 8] clock buffers split to keep the fanout limit"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrival 7_tree $out/7_cts.clock.txt

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc

# scan_en is left free, so that the chains, which only shift mode times, get hold repair and the
# enable gets a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# electrical repair after stitching
repair_design
detailed_placement
estimate_parasitics -placement

# setup, then hold at both corners, with the clock gates kept as the tree has them
set clock_gates [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"]
set_dont_touch $clock_gates
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# repair_timing takes one margin for every endpoint, so a level's larger margin at the SRAM inputs is set as
# hold uncertainty at the macros' clock pins
set macro_clock_pins {}
if {[info exists macro_hold_uncertainty]} {
  set macro_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
if {[llength $macro_clock_pins]} {
  unset_clock_uncertainty -hold $macro_clock_pins
}
unset_dont_touch $clock_gates
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrival 7_cts $out/7_cts.clock.txt
# reported as functional mode times it
set_case_analysis 0 [get_ports scan_en]
report_stage 7_cts $out/7_cts.txt
write_db $out/7_cts.odb
