# Flat timing across the levels counts the input budgets from the register nearest the mean clock arrival
# over the registers of both levels, which the partitions' 10,344 core registers hold near their own mean.
# The top's constraints count them from its own registers, whose mean was 0.39 ns earlier at commit
# 5e2f259, where three AHB input paths passed sign-off and missed flat timing by 0.032 ns. Timing repair
# therefore counts every core input from the later of the two means, and the level's own constraints are
# read again for its report.
# The later rounds, in sessions of their own, keep the first round's shift.
if {[info exists ::env(ECO_INPUT_SHIFT)]} {
  set input_shift $::env(ECO_INPUT_SHIFT)
} else {
  set input_shift [eco_input_shift]
}

set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max [expr {5.3 + $input_shift}] [get_ports {rst_core_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$core -max [expr {4.4 + $input_shift}] [get_ports {fetch_req_valid fetch_req_addr* fetch_req_beats* fetch_req_tag* cpl_valid cpl_addr* cpl_data*}]
set_input_delay {*}$core -max [expr {2.425 + $input_shift}] [get_ports scan_in*]
set eco_constraints_shifted 1
