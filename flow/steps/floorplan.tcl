source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/2_scan.odb
source flow/$::env(LEVEL)/floorplan.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "floorplan: port [$bterm getName] is not placed"
  }
}
write_db $out/3_floorplan.odb
