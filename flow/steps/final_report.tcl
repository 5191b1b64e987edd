source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(REPORT_MODE)

# One corner a session, with the parasitics that OpenRCX extracts from the routed wires.
read_db $out/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF.
write_spef $out/final_$corner.spef
read_spef $out/final_$corner.spef
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/$mode.sdc

set file $out/final_${mode}_$corner.txt
report_stage "final $mode $corner" $file
report_clock_arrival "final $mode" $file
