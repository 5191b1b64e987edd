# Flat timing across the levels counts the input budgets from the register nearest the mean clock arrival
# over the registers of both levels, which the partitions' 10,344 core registers hold near their own mean.
# The top's constraints count them from its own registers, whose mean was 0.39 ns earlier at commit
# 5e2f259, where three AHB input paths passed sign-off and missed flat timing by 0.032 ns. Timing repair
# therefore counts every core input from the later of the two means, and the level's own constraints are
# read again for its report.
if {![regexp "clk_core $corner: registers (\\d+), \[0-9.\]+ to \[0-9.\]+ ns \\(mean (\[0-9.\]+)," $text -> inner_count inner_mean]} {
  error "eco: $report gives no mean clk_core latency at $corner"
}

set top_sum 0.0
set top_count 0
set flat_sum 0.0
set flat_count 0
foreach inst [$block getInsts] {
  if {[eco_register $inst]} {
    set time [eco_arrival [$inst findITerm CLK]]
    set top_sum [expr {$top_sum + $time}]
    incr top_count
  } elseif {[[$inst getMaster] getName] eq $partition} {
    set time [expr {[eco_arrival [$inst findITerm clk_core]] + $inner_mean}]
    set flat_sum [expr {$flat_sum + $inner_count * $time}]
    incr flat_count $inner_count
  }
}
set top_mean [expr {$top_sum / $top_count}]
set flat_mean [expr {($top_sum + $flat_sum) / ($top_count + $flat_count)}]
set input_shift [expr {max(0.0, $flat_mean - $top_mean)}]
puts [format "eco: mean clk_core arrival %.3f ns at the top's registers, %.3f ns over both levels, inputs %.3f ns later" \
  $top_mean $flat_mean $input_shift]

set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max [expr {5.3 + $input_shift}] [get_ports {rst_core_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$core -max [expr {4.4 + $input_shift}] [get_ports {fetch_req_valid fetch_req_addr* fetch_req_beats* fetch_req_tag* cpl_valid cpl_addr* cpl_data*}]
set_input_delay {*}$core -max [expr {2.425 + $input_shift}] [get_ports scan_in*]
set eco_constraints_shifted 1
