source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)

# Only this corner is loaded, so the view gets its own corner's clock-to-output, and the parasitics are
# extracted from the routed wires and read at sign-off's scale for the corner. Written from the nominal
# extraction at every corner, the slow view read the partition's outputs 0.045 ns earlier than flat timing
# at sign-off's scale did (build C of commit a1ef268).
read_db $out/final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF. The final report writes the same file and can run
# at once, so the view's own copy is moved into place whole.
set spef $out/abstract_$corner.spef
write_spef $spef
read_scaled_spef $spef $corner
file rename -force $spef $out/final_$corner.spef

# The view is written without input drivers, which the top counts again from its own cells, and with
# the built tree, whose latency the top's tree is balanced against.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/func.sdc
# The writer puts the arcs of a pin that two clocks check in an order that changes from run to run, so the
# timing groups of each pin are put in the hand-off views' fixed order (flow/steps/liberty_order.py), and
# the top's stages, which read this view, depend on its content alone.
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.written
exec python3 flow/steps/liberty_order.py $lib.written $lib.ordered
file rename -force $lib.ordered $lib
file delete $lib.written

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
