# Bank floorplan: the data SRAMs upright in one row, the tag SRAM in the band above

set block [ord::get_db_block]

# Data SRAMs by bit range
# The record is split over the four macros in bit order, so g_data_ram[0]
# holds bits 127:0. Every fakeram has its pins on the west edge, so the west
# macro of each pair is mirrored to face the channel between the two. Bits
# 255:0 take the east pair, under the pins that the top joins beside the gap
# between its bank columns, and bits 511:256 the west pair.
set data_rams {}
for {set ram 0} {$ram < 4} {incr ram} {
  lappend data_rams [get_full_name [get_cells -hier "g_data_ram\\\[$ram\\\].u_data_ram.*u_macro"]]
}

place_macro -macro_name [lindex $data_rams 2] -location [list $west_pair_x $ram_y] -orientation MY
place_macro -macro_name [lindex $data_rams 3] -location [list $west_channel_x1 $ram_y] -orientation R0
place_macro -macro_name [lindex $data_rams 0] -location [list $east_pair_x $ram_y] -orientation MY
place_macro -macro_name [lindex $data_rams 1] -location [list $east_channel_x1 $ram_y] -orientation R0

# Tag SRAM
# In the middle of the band, on the SRAM row, with its pins facing east to
# the request and response pins. The record logic of each pair takes the
# band on its side, and a strip stays free along the north edge.
set tag_ram [get_full_name [get_cells -hier u_tag_ram.*u_macro]]
set tag_width [expr {[[[$block findInst $tag_ram] getMaster] getWidth] / 1000.0}]
set tag_x [expr {$site_width * round(($middle_x - $tag_width / 2) / $site_width)}]
set tag_y [expr {0.27 * ceil(($band_y0 + $sram_halo_y) / 0.27)}]
place_macro -macro_name $tag_ram -location [list $tag_x $tag_y] -orientation MY
