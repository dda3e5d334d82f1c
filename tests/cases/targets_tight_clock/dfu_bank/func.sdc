# Bank functional constraints with the core clock at 850 ps

create_clock -name clk -period 850 [get_ports clk]
set_clock_latency -source 220 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

source constraints/dfu_bank/common.sdc

set_input_delay {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
