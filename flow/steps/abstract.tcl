source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)

read_db $out/5_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The view is written without input drivers, which the top counts again from its own cells.
set ::timing_views 1
read_constraints constraints/$::env(LEVEL)/func.sdc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
