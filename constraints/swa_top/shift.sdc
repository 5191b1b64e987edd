source /opt/signoff/sdc.tcl

# clocks, all shifting at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
foreach camera {0 1 2 3} {
  create_clock -name clk_cam$camera -period 40.0 [get_ports clk_cam$camera]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode: test_mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# scan_en is high, so every scan flop captures SCD
set_case_analysis 1 [get_ports scan_en]

# Byte counts are whole words, so each partition ties blk_bytes[1:0] low inside. Its timing view has
# no arc for a tied pin, so the top holds both bits at 0 to time the registers that take them.
set_case_analysis 0 [get_pins {u_stream*/blk_bytes[0] u_stream*/blk_bytes[1]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cam*}]
set_load 0.01 [all_outputs]

# Every port has 10 ns outside. The functional ports still start and end paths while shifting.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fetch_req_valid fetch_req_addr* fetch_req_beats* fetch_req_tag* cpl_valid cpl_addr* cpl_data* scan_in*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp fetch_req_ready fetch_rsp_* cpl_ready db_* scan_out*}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
foreach camera {0 1 2 3} {
  set capture [get_ports cam${camera}_*]
  set_input_delay {*}[at_mean_arrival clk_cam$camera] -max 10.0 $capture
  set_input_delay {*}[at_mean_arrival clk_cam$camera] -min 0.0 $capture
}

# With test_mode high the capture resets reach their registers directly. They are asserted
# asynchronously, so only a bound is kept.
set_max_delay 40.0 -from [get_ports rst_cam*_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_cam*_n]

# Each chain stays in one clock domain. The functional paths from the capture domains are not selected
# while shifting, but the scan flops still time D, so they keep only a bound and no hold check.
set_max_delay 40.0 -from [get_clocks clk_cam*] -to [get_clocks clk_core] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_cam*] -to [get_clocks clk_core]
# The internal core reset clears each partition's capture-side synchronizers asynchronously and is
# released through them, so it keeps only a bound into the capture domains and no hold check.
set_max_delay 40.0 -from [get_clocks clk_core] -to [get_clocks clk_cam*] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam*]
