# Top settings

# Outline, north to south
# north strip 5.4, u_fe 70.74, channel 11.88, the first bank row, channel
# 11.88, the second bank row, south strip 27: 1450 rows in all. At 10.8 um
# the channel under the front end overflowed global routing by 524 tracks
# beside the first row's control pins, where the stations and the joins of
# record bits 255:0 stand, and the middle one by 915 where the crossing of
# bits 511:256 passes the pins of the second row's bits 255:0 and the first
# row's fill pins. Across, the front end is 199.962 wide with a 6 um strip
# on its east side for APB and scan wiring, and 2 um margins. The banks
# stand in two columns under it, the west one flush with the front end's
# west side and the east one flush with its east side, with a gap of
# 10.854 um between them, so each bank row spans the front end's width.
set die_width 210.006
set die_height 391.5
set north_strip 5.4
set front_end_channel 11.88
set middle_channel 11.88
set south_strip 27.0

set front_end_width 199.962
set front_end_height 70.74
set bank_width 94.554
set bank_height 132.3
set front_end_x 2.052
set front_end_y [expr {$die_height - $north_strip - $front_end_height}]

# Bank columns and rows
# The east column is mirrored, so that in both columns the banks' clock,
# request, short response and scan pins and the record bits 511:256 face the
# gap, and the fill bus reaches both columns at the same distance from the
# middle of the south strip.
set west_column_x $front_end_x
set east_column_x [expr {$front_end_x + $front_end_width - $bank_width}]
set gap_x0 [expr {$west_column_x + $bank_width}]
set gap_x1 $east_column_x
set gap_middle [expr {($gap_x0 + $gap_x1) / 2}]
set first_row_y [expr {$front_end_y - $front_end_channel - $bank_height}]
set second_row_y [expr {$first_row_y - $middle_channel - $bank_height}]
set middle_channel_y0 [expr {$first_row_y - $middle_channel}]
set front_end_channel_y0 [expr {$front_end_y - $front_end_channel}]

# Bank, column, row, orientation
set bank_places [list \
  0 $west_column_x $first_row_y R0 \
  1 $east_column_x $first_row_y MY \
  2 $west_column_x $second_row_y R0 \
  3 $east_column_x $second_row_y MY]

# No top cell stands beside a bank: in the margins west and east of the
# columns, or in the gap between them. A cell there would have its wires
# cross a bank sideways, where only the channels carry horizontal tracks.
# With rows in the gap, placement filled it with 4,300 repeaters and
# station registers, and global routing overflowed its vertical tracks.
# The channels and strips run the full width of the die, and the clock
# spine and the repeaters of the wires that pass the banks stand there.
set keep_outs {}
foreach y [list $first_row_y $second_row_y] {
  set y1 [expr {$y + $bank_height}]
  lappend keep_outs [list 0 $y $west_column_x $y1]
  lappend keep_outs [list $gap_x0 $y $gap_x1 $y1]
  lappend keep_outs [list [expr {$east_column_x + $bank_width}] $y $die_width $y1]
}

# Estimates of the top's signal wires take M6 and M7, where its long wires
# run: over a bank only M7 is free, and the platform's mean of the thin
# layers (32 ohm/um against 12.5 on M7) had placement buffer 1,885 nets.
set signal_wire_layers {M6 M7}

# Regions of the top's own logic
# The L2 request queue, the fill buffer and register, credits and reset
# stand in the south strip next to the L2 pins, the APB registers and
# counters at its east end next to the APB pins, and both stations in the
# channel between the front end and the first bank row.
set apb_block_width 50.0
set apb_pins_top [expr {$south_strip - 2.0}]
set module_regions [list \
  south_strip [list 0 0 [expr {$die_width - $apb_block_width}] $south_strip] \
    {u_l2_req_queue.* u_fill_buffer.* u_reset_ctrl.*} \
  apb_block [list [expr {$die_width - $apb_block_width}] 0 $die_width $south_strip] \
    {u_apb_regs.* u_counters.* u_cfg_core.*} \
  stations [list 0 $front_end_channel_y0 $die_width $front_end_y] \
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

# Spare cells
# A group for every 250 registers of a 40 um tile, none farther than 50 um
# from a register when they are placed. Legalisation and the tree move
# cells by a few microns, and the plan's reach of 60 um holds at sign-off.
set spare_tile 40.0
set spare_registers_per_group 250
set spare_plan_reach 50.0

# Pin strips
# The result bits over each register-file pair of the front end take five
# rows of port buffers, and the query_ready register stands with its
# inverter and port buffer 2.7 um inside the north edge. Spares keep that
# far from every edge with pins.
set pin_strip 2.7
