# Bank floorplan: four data SRAMs as two facing pairs, the tag SRAM in the middle

set block [ord::get_db_block]

# Data SRAMs by bit range
# The record is split over the four macros in bit order, so g_data_ram[0]
# holds bits 127:0. Every fakeram has its pins on the west edge, so the west
# macro of each pair is mirrored to face the logic column between the two.
set data_rams {}
for {set ram 0} {$ram < 4} {incr ram} {
  lappend data_rams [get_full_name [get_cells -hier "g_data_ram\\\[$ram\\\].u_data_ram.*u_macro"]]
}

place_macro -macro_name [lindex $data_rams 0] -location [list $west_pair_x $ram_y] -orientation MY
place_macro -macro_name [lindex $data_rams 1] -location [list $west_column_x1 $ram_y] -orientation R0
place_macro -macro_name [lindex $data_rams 2] -location [list $east_pair_x $ram_y] -orientation MY
place_macro -macro_name [lindex $data_rams 3] -location [list $east_column_x1 $ram_y] -orientation R0

# Tag SRAM
# Against the back of the east pair, upper half, with its pins facing west
# into the middle logic and close to the request pins on the north edge.
set tag_ram [get_full_name [get_cells -hier u_tag_ram.*u_macro]]
set tag_width [expr {[[[$block findInst $tag_ram] getMaster] getWidth] / 1000.0}]
set tag_x [expr {$site_width * floor(($east_pair_x - $tag_width - 1.0) / $site_width)}]
place_macro -macro_name $tag_ram -location [list $tag_x [expr {$ram_y + 42.0}]] -orientation R0
