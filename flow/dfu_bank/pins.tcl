# Bank pin regions

# The north edge, west to east: record bits 511:256, the clock, requests and
# the short response fields, record bits 255:0. The east end faces the gap
# between the top's bank columns in both orientations, so bits 255:0, which
# the top joins under the front end, stand there, and bits 511:256 stand in
# the mirror image of their front-end pins in the east column. Each group is
# placed in bit order. fill_data enters from the south under the channel of
# its pair, scan on the east edge above the SRAM row.
set ordered [expr {[info exists repeat_pin_placement] ? {} : {-group -order}}]

proc port_bits {port first last step} {
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set_io_pin_constraint -pin_names [port_bits rsp_record 511 256 -1] -region top:1-55 {*}$ordered
set_io_pin_constraint -pin_names clk -region top:55.3-56.8
set_io_pin_constraint -pin_names [get_ports {req_* rsp_valid rsp_hit rsp_visible rsp_slot* rst_n}] \
  -region top:57.2-68
set_io_pin_constraint -pin_names [port_bits rsp_record 255 0 -1] \
  -region top:68.4-[expr {$die_width - 0.05}] {*}$ordered

set west_span [expr {$west_channel_x0 - 8}]-[expr {$west_channel_x1 + 8}]
set east_span [expr {$east_channel_x0 - 8}]-[expr {$east_channel_x1 + 8}]
set_io_pin_constraint -pin_names [port_bits fill_data 256 511 1] -region bottom:$west_span
set_io_pin_constraint -pin_names [port_bits fill_data 0 255 1] -region bottom:$east_span
set_io_pin_constraint -pin_names [get_ports scan_*] -region right:87-131
