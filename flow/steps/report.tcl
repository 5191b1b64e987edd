source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

read_db $out/5_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_constraints constraints/$::env(LEVEL)/func.sdc
estimate_parasitics -placement

# setup at the slow corner, worst path of each group
report_stage placed $out/5_report.txt
report_checks -path_delay max -corner slow_1p08V_125C -group_path_count 1 -endpoint_path_count 1 -digits 3 >> $out/5_report.txt
report_tns -digits 3 >> $out/5_report.txt
report_wns -digits 3 >> $out/5_report.txt
