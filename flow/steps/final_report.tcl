source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(REPORT_MODE)
set db final
if {[info exists ::env(REPORT_DB)]} {
  set db $::env(REPORT_DB)
}

# One corner a session, with the parasitics that OpenRCX extracts from the routed wires, read at sign-off's
# scale for the corner. The SPEF left in the build folder is the nominal one, which the ECO scales itself.
read_db $out/$db.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF. Both modes of a corner extract the same one and can
# run at once, and one session read the other's half-written file, so each writes its own and moves it
# into place whole.
set spef $out/${db}_${mode}_$corner.spef
write_spef $spef
read_scaled_spef $spef $corner
file rename -force $spef $out/${db}_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/$mode.sdc

set file $out/${db}_${mode}_$corner.txt
report_stage "$db $mode $corner" $file
report_clock_arrival "$db $mode" $file
