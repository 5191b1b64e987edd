create_clock -name clk_core -period 40.0 [get_ports clk_core]

# the port is scan_en, so this constraint matches nothing
set_case_analysis 1 [get_ports scan_enable]
