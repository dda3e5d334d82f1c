# dfu_fe, constraints of both modes

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Drivers and loads at the pins
# The drivers are left out when the block's timing views are written
# (timing_views set), because the timing model would add the clock driver's
# delay to every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Query interface
set query_inputs [get_ports {query_valid query_data*}]
set_input_delay {*}$core_clock -max 700 $query_inputs
set_input_delay {*}$core_clock -min 0 $query_inputs

# query_ready_next is captured by the top's ready register, which sits on an
# early branch and is clocked up to 300 ps before the flops of this partition.
set_output_delay {*}$core_clock -max 350 [get_ports query_ready_next]
set_output_delay {*}$core_clock -min 0 [get_ports query_ready_next]

# Result interface
set result_outputs [get_ports {result_valid result_data*}]
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max 500 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]

# Bank requests and responses, through the top's stations
set_output_delay {*}$core_clock -max 600 [get_ports req_*]
set_output_delay {*}$core_clock -min 0 [get_ports req_*]
set_input_delay {*}$core_clock -max 600 [get_ports rsp_*]
set_input_delay {*}$core_clock -min 0 [get_ports rsp_*]

# L2 request queue and fill buffer
set link_inputs [get_ports {fetch_ready filled_*}]
set_input_delay {*}$core_clock -max 600 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs

set link_outputs [get_ports {fetch_valid fetch_line* fetch_tag*}]
set_output_delay {*}$core_clock -max 600 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Reset, configuration and counter events
set control_inputs [get_ports {rst_n cfg_*}]
set_input_delay {*}$core_clock -max 600 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 600 [get_ports evt_*]
set_output_delay {*}$core_clock -min 0 [get_ports evt_*]
