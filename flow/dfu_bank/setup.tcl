# Bank partition settings

# Outline
# 1751 sites by 490 rows: 52% at the first synthesis (cells plus macros).
# The four data SRAMs stand upright in one row along the south edge, and the
# tag SRAM and the record logic fill the band of 46 um north of them.
set die_width 94.554
set die_height 132.3

# SRAM row, west to east
# Two facing pairs of 256x128 macros (16.72 um wide), each around a pin
# channel, with the pairs back to back in the middle and flush with the east
# and west edges. The channels get the rest of the width.
set site_width 0.054
set ram_width 16.72
set ram_height 84.0
set ram_y 1.08
set west_pair_x 0.0
set east_ram_x [expr {$die_width - $ram_width}]
set channel_width [expr {($die_width - 4 * $ram_width) / 2}]
set west_channel_x0 $ram_width
set west_channel_x1 [expr {$site_width * round(($west_channel_x0 + $channel_width) / $site_width)}]
set east_pair_x [expr {$west_channel_x1 + $ram_width}]
set east_channel_x0 [expr {$east_pair_x + $ram_width}]
set east_channel_x1 $east_ram_x
set middle_x [expr {$east_pair_x}]

# Band north of the SRAM row
set band_y0 [expr {$ram_y + $ram_height}]

# Rows stop this far from the SRAMs, so their pin edge stays reachable
set sram_halo_x 2.0
set sram_halo_y 1.0

# Layers
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60

# Spare cells
# A group for every 250 registers of a 40 um tile, none farther than 50 um
# from a register when they are placed. Legalisation and the tree move
# cells by a few microns, and the plan's reach of 60 um holds at sign-off.
set spare_tile 40.0
set spare_registers_per_group 250
set spare_plan_reach 50.0

# Pin strips
# The fill bits of one channel are the deepest port buffers: 256 buffers of
# eight sites with their padding fill 12 rows of the 9.8 um channel at best,
# and 15 as the legaliser packs them. With the row inset and one row more,
# spares keep 4.59 um from every edge with pins.
set pin_strip 4.59
