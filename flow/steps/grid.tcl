source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/3_floorplan.odb
source flow/$::env(LEVEL)/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# macro pin access clear of the grid
set faults [strap_band_faults 2.0]
foreach fault $faults {
  puts "grid: $fault"
}
if {[llength $faults]} {
  error "grid: [llength $faults] supply wires in macro pin-access bands"
}
write_db $out/4_grid.odb
