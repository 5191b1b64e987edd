source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 9.7 [get_ports clk_core]
create_clock -name clk_cam -period 13.468 [get_ports clk_cam]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode: scan and test controls held low
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# The block's timing views are written without input drivers, since a driver here would be counted
# again at the top.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cam}]
}
set_load 0.01 [all_outputs]

# Port budgets: the partition has 20% of the period between pin and register, the top 70% and the
# remaining 10% covers skew between the levels.
set core [at_mean_arrival clk_core]
set cam [at_mean_arrival clk_cam]

# capture port
set capture [get_ports {cam_data* cam_valid cam_eol cam_eof}]
set_input_delay {*}$cam -max 10.774 $capture
set_input_delay {*}$cam -min 0.0 $capture
# activity and overflow flags leave from capture-domain registers and are synchronized at the top
set capture_status [get_ports {sts_active sts_overflow}]
set_output_delay {*}$cam -max 10.774 $capture_status
set_output_delay {*}$cam -min 0.0 $capture_status

# The core reset is not registered at the pin but fans out to every core register. It gets half the
# period inside the partition, the top 40% from its reset synchronizer, and 10% is kept for skew.
set_input_delay {*}$core -max 4.85 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# configuration, block, release and read ports
set core_inputs [get_ports {cfg_* blk_ready rel_* rd_req_valid rd_req_slot rd_req_beat* rd_ready}]
set_input_delay {*}$core -max 7.76 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {sts_busy sts_lost_frames* sts_lines* blk_valid blk_slot blk_lba* blk_frame* blk_last blk_bytes* blk_crc* rd_req_ready rd_valid rd_data* rd_last}]
set_output_delay {*}$core -max 7.76 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Once the chains are stitched, scan_in and scan_out meet the first and last flop of each chain in every
# mode, so they keep the core budget here as well.
set_input_delay {*}$core -max 7.76 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 7.76 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# The capture-domain chains start on scan inputs that are timed against clk_core. Their input delay counts
# the core clock's latency, so the bound into clk_cam counts clock latency as well, in place of the bound
# on the crossing below that ignores it.
set_max_delay 9.7 -from [get_ports scan_in*] -to [get_clocks clk_cam]

# rst_cam_n is asserted asynchronously and released through a synchronizer in the capture domain, so
# only a bound on its assertion is kept
set_max_delay 9.7 -from [get_ports rst_cam_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_cam_n]

# Capture words reach the core only through the FIFO. Its Gray pointers pass two-flop synchronizers
# and a word is read only after the synchronized pointer shows it, so the bound keeps pointer bits and
# words within one core period. Hold between the two unrelated clocks is not checked.
set_max_delay 9.7 -from [get_clocks clk_cam] -to [get_clocks clk_core] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]
# the read pointer, the enable and the core reset cross back into the capture domain the same way
set_max_delay 9.7 -from [get_clocks clk_core] -to [get_clocks clk_cam] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]
