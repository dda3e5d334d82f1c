# Top settings

# Outline, north to south
# north strip 5.4, u_fe 70.74, channel 10.8, four banks of 86.4 with 5.4 um
# channels between them, south strip 16.2: 1722 rows in all. Across, the
# front end is 199.962 wide with a 6 um strip on its east side for APB and
# scan wiring, and 2 um margins.
set die_width 210.006
set die_height 464.94
set north_strip 5.4
set front_end_channel 10.8
set bank_channel 5.4
set south_strip 16.2

set front_end_width 199.962
set front_end_height 70.74
set bank_width 144.612
set bank_height 86.4
set front_end_x 2.052
set front_end_y [expr {$die_height - $north_strip - $front_end_height}]

# The banks are narrower than the front end since their first synthesis.
# They stand flush with its east side, so their response pins fall under
# the reorder buffer's pins, and the west space takes the top's logic.
set bank_x [expr {$front_end_x + $front_end_width - $bank_width}]
set bank_y {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend bank_y [expr {$front_end_y - $front_end_channel - $bank_height - $bank * ($bank_height + $bank_channel)}]
}

# Rows stop this far from the partitions
set sram_halo_x 1.08
set sram_halo_y 0.54

# Layers
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan chains of the top's own flops, one for each clock
set scan_chains {{scan_in[6] scan_out[6] clk} {scan_in[7] scan_out[7] pclk}}

# Placement
set place_density 0.55
