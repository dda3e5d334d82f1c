# dfu_fe, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan enable is held high so that every scan flop shifts from SI.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Source latency: what the top's tree delivers at this clock pin, as built
# (Timing budgets, Clock latency).
# It is set only once the tree is built, since the port budgets then count
# from the registers' mean arrival and it moves none of them. Before the
# tree it would only move the ideal registers away from the ports, and the
# layout would follow every new top. It comes after the port budgets, so
# that it takes no part in picking their reference register.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_latency -source 205 [get_clocks clk]
}

# Scan ports
set_input_delay {*}$core_clock -max 4100 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4100 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
