source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 9.7 [get_ports clk_core]
foreach camera {0 1 2 3} {
  create_clock -name clk_cam$camera -period 13.468 [get_ports clk_cam$camera]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode: scan and test controls held low
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# Byte counts are whole words, so each partition ties blk_bytes[1:0] low inside. Its timing view has
# no arc for a tied pin, so the top holds both bits at 0 to time the registers that take them.
set_case_analysis 0 [get_pins {u_stream*/blk_bytes[0] u_stream*/blk_bytes[1]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cam*}]
set_load 0.01 [all_outputs]

set core [at_mean_arrival clk_core]

# AHB-Lite, whose fabric also releases rst_core_n synchronously to clk_core
set ahb_inputs [get_ports {rst_core_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$core -max 5.3 $ahb_inputs
set_input_delay {*}$core -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$core -max 5.3 $ahb_outputs
set_output_delay {*}$core -min 0.0 $ahb_outputs

# cameras
foreach camera {0 1 2 3} {
  set capture [get_ports cam${camera}_*]
  set_input_delay {*}[at_mean_arrival clk_cam$camera] -max 5.4 $capture
  set_input_delay {*}[at_mean_arrival clk_cam$camera] -min 0.0 $capture
}

# fetch and completion ports
set pcie_inputs [get_ports {fetch_req_valid fetch_req_addr* fetch_req_beats* fetch_req_tag* cpl_valid cpl_addr* cpl_data*}]
set_input_delay {*}$core -max 4.4 $pcie_inputs
set_input_delay {*}$core -min 0.0 $pcie_inputs
set pcie_outputs [get_ports {fetch_req_ready fetch_rsp_* cpl_ready}]
set_output_delay {*}$core -max 4.9 $pcie_outputs
set_output_delay {*}$core -min 0.0 $pcie_outputs

# doorbells
set_output_delay {*}$core -max 4.4 [get_ports db_*]
set_output_delay {*}$core -min 0.0 [get_ports db_*]

# Once the chains are stitched, scan_in and scan_out meet the first and last flop of each chain in every
# mode. They keep a quarter of the period outside, as in shift, so that no port is left unconstrained.
set_input_delay {*}$core -max 2.425 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.425 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# The partitions' capture-domain chains start on scan inputs that are timed against clk_core. Their input
# delay counts the core clock's latency, so the bound into the capture clocks counts clock latency as well,
# in place of the bound on the crossing below that ignores it.
set_max_delay 9.7 -from [get_ports scan_in*] -to [get_clocks clk_cam*]

# The capture resets are asserted asynchronously and released through synchronizers inside the
# partitions, so only a bound on their assertion is kept.
set_max_delay 9.7 -from [get_ports rst_cam*_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_cam*_n]

# The partitions' activity and overflow flags leave capture-domain registers and are synchronized in
# u_clkctl, so these paths keep only a bound of one core period and no hold check.
set_max_delay 9.7 -from [get_clocks clk_cam*] -to [get_clocks clk_core] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_cam*] -to [get_clocks clk_core]
# The internal core reset clears each partition's capture-side synchronizers asynchronously and is
# released through them, so it keeps only a bound into the capture domains and no hold check.
set_max_delay 9.7 -from [get_clocks clk_core] -to [get_clocks clk_cam*] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam*]
