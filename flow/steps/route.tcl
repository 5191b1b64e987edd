# slew and load margins and a second repair on the fresh routes, which a level's own settings can set
set slew_margin 0
set cap_margin 0
set repair_fresh_routes 0
# setup slack that hold repair must leave, which a level whose routed timing is final can raise
set hold_setup_margin 0.0
# diodes at the SRAM inputs and behind the input ports, which a level's own settings can ask for
set protect_inputs 0

source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/7_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# A hardened partition's abstract has no antenna values, so its pins get diodes before routing.
if {[info exists partition]} {
  puts "route: [protect_block_pins $partition $diode_cell] diodes at the partitions' pins"
  global_connect
  detailed_placement
}

# Metal2 and Metal3 carry the pin access, so they keep most of their room free for detailed routing.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_iterations 100 -congestion_report_file $out/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage 8_global_route $out/8_global_route.txt
unset_case_analysis [get_ports scan_en]

# Repair on the routed wires, then route again. Incremental global routing stopped inside repair_timing at
# the top on a corrupt edge count (GRT-0228), so the whole design is routed afresh.
# Setup repair here cloned a clock gate of u_ahb, whose clone's clock net then had no parasitics in the
# SPEF, so it clones no gate. A dont_touch on the clock gates stopped design repair, which could not buffer
# a net into one of them (RSZ-3006).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Diodes that repair must not part from their gates go in after it.
if {$protect_inputs} {
  puts "route: [protect_macro_inputs $macro_masters $diode_cell] diodes at the SRAM inputs"
  puts "route: [protect_port_loads $diode_cell] diodes behind the input ports"
  global_connect
}
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $out/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# The fresh routes are not those that repair saw. At the top, some u_router nets came out round the macros
# at three times their pin spread, and the detailed router follows them. Slew and load are repaired once
# more on these routes, and only the changed nets are routed again.
if {$repair_fresh_routes} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/8_route.congestion.rpt
  estimate_parasitics -global_routing
}

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement -verbose

# Fill goes in before detailed routing, so that the router sees it. The kit's decap cells break
# Metal1 spacing, so only plain fill is used.
filler_placement $fill_cells
global_connect

# Detailed route. DETAILED_ROUTE_END_ITER stops the router early, for a first look at a level that is
# slow to converge.
set route_limit {}
if {[info exists ::env(DETAILED_ROUTE_END_ITER)]} {
  set route_limit [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
}
detailed_route -output_drc $out/8_route.drc.rpt -output_maze $out/8_route.maze.log -verbose 1 {*}$route_limit
set violations [detailed_route_num_drvs]
# Antennas that the detailed routes bring get diodes in room that the fill gives up.
if {[check_antennas -report_file $out/8_route.antenna.rpt]} {
  remove_fillers
  repair_antennas $diode_cell -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/8_route.drc.rpt -verbose 1 {*}$route_limit
  set violations [detailed_route_num_drvs]
  check_antennas -report_file $out/8_route.antenna.rpt
}
puts "8_route: $violations routing violations"

# results
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
# reported as functional mode times it
set_case_analysis 0 [get_ports scan_en]
report_stage 8_route $out/8_route.txt
