# Front-end floorplan: descriptor SRAMs by the query pins, reorder buffer in the middle

set block [ord::get_db_block]

# Descriptor SRAMs
# Their pins (west edge in R0) face each other across one logic column.
set descriptor_data [get_full_name [get_cells -hier u_descriptor.u_data_sram.*u_macro]]
set descriptor_tag [get_full_name [get_cells -hier u_descriptor.u_tag_sram.*u_macro]]
place_macro -macro_name $descriptor_data -location [list 0 $descriptor_y] -orientation MY
place_macro -macro_name $descriptor_tag -location [list [expr {16.72 + $descriptor_column}] $descriptor_y] \
  -orientation R0

# Reorder buffer
# g_record[w] holds record bits 64w+63:64w. Pair k is record files 2k
# (mirrored, west) and 2k+1 (east), so its column handles bits 128k+127:128k
# from the rsp_record pins below to the result_data pins above.
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$record_pairs_x + $pair * $record_pair_width}]
  set west [get_full_name [get_cells -hier "u_reorder.g_record\\\[[expr {2 * $pair}]\\\].u_record.u_macro"]]
  set east [get_full_name [get_cells -hier "u_reorder.g_record\\\[[expr {2 * $pair + 1}]\\\].u_record.u_macro"]]
  place_macro -macro_name $west -location [list $pair_x $record_y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$pair_x + 8.36 + $record_column}] $record_y] -orientation R0
}

# Column mouths
# Global routing overflowed by one track at the ends of the record columns,
# just outside the west file's pin edge, where the data wires of both files
# and the column's clock branches turn into the column. Cells there are held
# to half density, so their pins take fewer of those tracks.
for {set pair 0} {$pair < 4} {incr pair} {
  set column_x0 [expr {$record_pairs_x + $pair * $record_pair_width + 8.36}]
  set mouth_x0 [expr {$column_x0 - $mouth_margin}]
  set mouth_x1 [expr {$column_x0 + $record_column + $mouth_margin}]
  set record_top [expr {$record_y + 28.0}]
  create_blockage -region [list $mouth_x0 [expr {$record_y - $mouth_depth}] $mouth_x1 $record_y] -max_density 50
  create_blockage -region [list $mouth_x0 $record_top $mouth_x1 [expr {$record_top + $mouth_depth}]] -max_density 50
}
