# dfu_top, constraints of both modes

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only. They sit inside the partitions, so this
# matches only where the partitions are read flat.
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Query interface
set query_inputs [get_ports {query_valid query_data*}]
set_input_delay {*}$core_clock -max 650 $query_inputs
set_input_delay {*}$core_clock -min 0 $query_inputs

# Result interface
set result_outputs [get_ports {result_valid result_data*}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max 450 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]

# L2 link
# Once the tree is built, the link counts from the virtual clock l2_clock,
# whose latency is the mean arrival of the core registers at the corner
# timed. That is the point the link's budgets are given against. The L2
# side's flops are not on our tree, so its derates do not move their launch,
# and their own spread lies inside the budgets. Counted from a reference
# register instead, the fill data were launched at that register's early
# arrival, about 18 ps (FF) and 31 ps (SS) before the mean, and every
# l2_fill_data bit paid for it in hold buffers. The capture still takes its
# late arrival. A session that times both corners under one set of
# constraints cannot give each corner its own mean, so there the link keeps
# the reference register. That is more pessimistic at the inputs, while the
# outputs gain a few ps from the clock path that their registers share with
# the reference register. The layout flow reads the constraints once for
# each corner instead and names it in constraint_corner. The latency is a source latency, because the L2 side is
# off our tree and a timer must keep it when it propagates the clocks.
set l2_clock $core_clock
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[info exists ::constraint_corner] || [llength [sta::scenes]] == 1} {
    set l2_corner [expr {[info exists ::constraint_corner] ? $::constraint_corner : ""}]
    create_clock -name l2_clock -period [get_property [get_clocks clk] period]
    set_clock_uncertainty -setup 30 [get_clocks l2_clock]
    set_clock_uncertainty -hold 8 [get_clocks l2_clock]
    set_clock_latency -source [mean_clock_arrival clk $l2_corner] [get_clocks l2_clock]
    set l2_clock {-clock l2_clock}
  }
}

set l2_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_data* l2_fill_tag* l2_fill_last l2_fill_error}]
set_input_delay {*}$l2_clock -max 500 $l2_inputs
set_input_delay {*}$l2_clock -min 0 $l2_inputs

set l2_outputs [get_ports {l2_req_valid l2_req_data* l2_link_up l2_fill_credit}]
set_output_delay {*}$l2_clock -max 500 $l2_outputs
set_output_delay {*}$l2_clock -min 0 $l2_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
# rst_n and preset_n are asynchronous at the pins and each enters a two-flop
# synchroniser, so the wire to the first stage is bounded instead of timed.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n preset_n}]

# Clock crossings
# clk and pclk are asynchronous. Every crossing is a synchroniser or data held
# stable across a synchronised handshake, so its delay is bounded within one
# core cycle and hold between the clocks is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
