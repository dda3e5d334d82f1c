# Top pin regions

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {query_valid query_data* result_*}] -region top:*
set_io_pin_constraint -pin_names query_ready -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports l2_*] -region bottom:*
# The clock and reset enter under the gap between the bank columns
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$gap_middle - 4}]-[expr {$gap_middle + 4}]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk preset_n}] -region right:0-$apb_pins_top
set_io_pin_constraint -pin_names [get_ports scan_*] -region right:*
