# dfu_fe, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
# The top's tree reaches this clock pin 220 ps after the top's own clk pin.
set_clock_latency -source 220 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan enable is held high so that every scan flop shifts from SI.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Scan ports
set_input_delay {*}$core_clock -max 4100 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
