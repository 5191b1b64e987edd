source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set ci $::env(CI_OUT)
set faults {}

read_db $out/4_grid.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints of the mode, read strictly. check_setup returns 1 when it finds nothing.
set mode $::env(CI_MODE)
set sdc constraints/$::env(LEVEL)/$mode.sdc
if {[info exists ::env(CI_SDC)]} {
  set sdc $::env(CI_SDC)
}
if {[catch {read_constraints $sdc} message]} {
  lappend faults "$mode: $message"
} elseif {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend faults "$mode: check_setup found unconstrained endpoints, unclocked registers or loops"
}

proc finish {faults file} {
  set channel [open $file a]
  foreach fault $faults {
    puts "FAIL $fault"
    puts $channel "FAIL $fault"
  }
  close $channel
  exit [expr {[llength $faults] > 0}]
}

# shift mode is only read and checked
if {$mode ne "func"} {
  finish $faults $ci/ci_flow.txt
}

# macros and supplies
lappend faults {*}[macro_faults 40.0]
lappend faults {*}[supply_faults]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net: $message"
  }
}

# global placement
global_placement {*}$place_options -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage ci_global_place $ci/ci_flow.txt

# legalized, so that the floorplan check can read it
detailed_placement
write_db $ci/ci_place.odb

finish $faults $ci/ci_flow.txt
