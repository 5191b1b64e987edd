source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/4_grid.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints constraints/$::env(LEVEL)/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement {*}$place_options -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Clock gates belong to the tree, not to repair. Setup repair once cloned a gate of u_ahb as
# clone_1_u_ahb/_2256_, a name that the SPEF reader takes for a path, so the clone's pins and the clock net of
# its 30 registers were timed without parasitics.
set clock_gates [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"]
set_dont_touch $clock_gates

# port buffers and electrical repair
if {[info exists input_buffer_cell]} {
  buffer_ports -inputs -buffer_cell $input_buffer_cell
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair with ideal clocks
repair_timing -setup -setup_margin 0.0 -repair_tns 100
unset_dont_touch $clock_gates
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

report_stage 5_place $out/5_place.txt
write_db $out/5_place.odb
