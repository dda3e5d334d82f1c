# Top settings

# Outline, north to south
# north strip 5.4, u_fe 70.74, channel 10.8, four banks of 86.4 with
# channels of 8.1, 10.8 and 10.8 um between them, south strip 27: 1812 rows
# in all. Across, the front end is 199.962 wide with a 6 um strip on its
# east side for APB and scan wiring, and 2 um margins.
set die_width 210.006
set die_height 489.24
set north_strip 5.4
set front_end_channel 10.8
set south_strip 27.0

# Channels between the banks, from north to south. The middle one repeats
# the fill bus on its way to banks 1 and 0 and holds the first stage of the
# response OR, and at 8.1 um global routing overflowed there alone. The
# southern one then overflowed by 2 to 16 tracks on M2 and M4 at its west
# end, where the wires that pass the bank column on the west turn in.
set bank_channels {8.1 10.8 10.8}

set front_end_width 199.962
set front_end_height 70.74
set bank_width 144.612
set bank_height 86.4
set front_end_x 2.052
set front_end_y [expr {$die_height - $north_strip - $front_end_height}]

# The banks are narrower than the front end since their first synthesis.
# They stand flush with its east side, so their response pins fall under
# the reorder buffer's pins.
set bank_x [expr {$front_end_x + $front_end_width - $bank_width}]
set bank_y [list [expr {$front_end_y - $front_end_channel - $bank_height}]]
foreach channel $bank_channels {
  lappend bank_y [expr {[lindex $bank_y end] - $channel - $bank_height}]
}

# No top cell stands beside a bank, west or east of it. A cell there would
# have its wires cross the banks sideways, where only the channels carry
# horizontal tracks. The channels between the banks run the full width of
# the die, so that the wires that pass the banks on either side find their
# repeaters in line with them.
set bank_column_top [expr {$front_end_y - $front_end_channel}]
set bank_column_east [expr {$bank_x + $bank_width}]
set keep_outs {}
foreach y $bank_y {
  lappend keep_outs [list 0 $y $bank_x [expr {$y + $bank_height}]]
  lappend keep_outs [list $bank_column_east $y $die_width [expr {$y + $bank_height}]]
}

# Regions of the top's own logic
# The L2 request queue, the fill buffer and register, credits and reset
# stand in the south strip next to the L2 pins, the APB registers and
# counters at its east end next to the APB pins, and both stations in the
# channel between the front end and bank 0.
set apb_block_width 50.0
set apb_pins_top [expr {$south_strip - 2.0}]
set module_regions [list \
  south_strip [list 0 0 [expr {$die_width - $apb_block_width}] $south_strip] \
    {u_l2_req_queue.* u_fill_buffer.* u_reset_ctrl.*} \
  apb_block [list [expr {$die_width - $apb_block_width}] 0 $die_width $south_strip] \
    {u_apb_regs.* u_counters.* u_cfg_core.*} \
  stations [list 0 $bank_column_top $die_width $front_end_y] \
    {u_req_station.* u_rsp_station.*}]

# The query_ready register stands at the middle of the north edge, next to
# its port and straight above the clk pin, so that its own clock branch is
# as short as the die allows. It is an SLVT scan flop.
set middle [expr {$die_width / 2}]
set fixed_registers [list {query_ready$_DFF_P_} SDFHx1_ASAP7_75t_SL [expr {$middle - 0.7}] \
  [expr {$die_height - $north_strip / 2}]]

# The ready port's budget counts from the clock pin, so its path is kept to
# the register, one inverter and the port buffer
set direct_outputs {query_ready}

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
