# Top floorplan: the partitions in one column from the query pins to the L2 link

place_macro -macro_name u_fe -location [list $front_end_x $front_end_y] -orientation R0
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name u_bank$bank -location [list $bank_x [lindex $bank_y $bank]] -orientation R0
}
