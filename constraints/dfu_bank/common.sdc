# dfu_bank, constraints of both modes

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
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
# In the top a second-row bank's response pins, and the first row's bits
# 511:256, drive up to 150 um of M7 over a bank to the first gate, since no
# top cell stands over a bank: 22 fF of wire and the gate.
set_load 25 [get_ports rsp_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Request station and fill buffer
set station_inputs [get_ports {rst_n req_* fill_data*}]
set_input_delay {*}$core_clock -max 600 $station_inputs
set_input_delay {*}$core_clock -min 0 $station_inputs

# Response station
set_output_delay {*}$core_clock -max 600 [get_ports rsp_*]
set_output_delay {*}$core_clock -min 0 [get_ports rsp_*]
