source /opt/signoff/sdc.tcl

# clocks, all shifting at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cam -period 40.0 [get_ports clk_cam]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode: test_mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# scan_en is high, so every scan flop captures SCD
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cam}]
set_load 0.01 [all_outputs]

# Port budgets: 20% of the shift period for the partition, as in functional mode.
set core [at_mean_arrival clk_core]
set cam [at_mean_arrival clk_cam]

# scan ports
set_input_delay {*}$core -max 32.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 32.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# functional ports, which still start and end paths while shifting
set capture [get_ports {cam_data* cam_valid cam_eol cam_eof}]
set_input_delay {*}$cam -max 32.0 $capture
set_input_delay {*}$cam -min 0.0 $capture
set capture_status [get_ports {sts_active sts_overflow}]
set_output_delay {*}$cam -max 32.0 $capture_status
set_output_delay {*}$cam -min 0.0 $capture_status
set core_inputs [get_ports {rst_core_n cfg_* blk_ready rel_* rd_req_valid rd_req_slot rd_req_beat* rd_ready}]
set_input_delay {*}$core -max 32.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {sts_busy sts_lost_frames* sts_lines* blk_valid blk_slot blk_lba* blk_frame* blk_last blk_bytes* blk_crc* rd_req_ready rd_valid rd_data* rd_last}]
set_output_delay {*}$core -max 32.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# With test_mode high rst_cam_n reaches the capture registers directly. It is asserted asynchronously,
# so only a bound is kept.
set_max_delay 40.0 -from [get_ports rst_cam_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_cam_n]

# Each chain stays in one clock domain. The functional paths between the domains are not selected
# while shifting, but the scan flops still time D, so they keep only a bound and no hold check.
set_max_delay 40.0 -from [get_clocks clk_cam] -to [get_clocks clk_core] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]
# the same holds from the core into the capture domain
set_max_delay 40.0 -from [get_clocks clk_core] -to [get_clocks clk_cam] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]
