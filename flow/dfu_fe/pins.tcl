# Front-end pin regions

proc port_bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Record bits above and below the column of their register-file pair
for {set pair 0} {$pair < 4} {incr pair} {
  set column_x0 [expr {$record_pairs_x + $pair * $record_pair_width + 8.36}]
  set span [expr {$column_x0 - 6}]-[expr {$column_x0 + $record_column + 6}]
  set first [expr {128 * $pair}]
  set last [expr {$first + 127}]
  set_io_pin_constraint -pin_names [port_bits result_data $first $last] -region top:$span
  set_io_pin_constraint -pin_names [port_bits rsp_record $first $last] -region bottom:$span
}

# Queries over the descriptor column and east of it, result fields over the tracker
set_io_pin_constraint -pin_names [get_ports {query_valid query_data*}] -region top:$query_pins_x0-$query_pins_x1
set_io_pin_constraint -pin_names query_ready_next -region top:[expr {$ready_pin_x - 1}]-[expr {$ready_pin_x + 1}]
set tracker_x0 $descriptor_pair_width
set tracker_x1 $record_pairs_x
set_io_pin_constraint -pin_names [concat [port_bits result_data 512 543] result_valid result_ready] \
  -region top:$tracker_x0-$tracker_x1

# Bank requests, fetches and completions under the tracker and scheduler
set_io_pin_constraint \
  -pin_names [get_ports {req_* fetch_* filled_* rsp_valid rsp_hit rsp_visible rsp_slot* clk rst_n}] \
  -region bottom:$south_pins_x0-$tracker_x1
set_io_pin_constraint -pin_names [get_ports {cfg_* evt_* scan_*}] -region right:*
