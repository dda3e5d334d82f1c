# Front-end partition settings

# Outline
# 262 rows of 0.27 um, of which the core holds 260. With 48 tracker
# entries the synthesis holds 30% more than the planned cells, so the front
# end is taller than planned to stay at 52% (cells plus macros) in the
# planned width.
set die_width 199.962
set die_height 70.74

# Macro columns, west to east
# The descriptor pair (256x64 data mirrored, a logic column, 256x32 tag)
# stands at the north-west corner next to the query pins. The reorder
# buffer's eight 64x64 register files form four facing pairs along the middle
# rows, between the response pins (south) and the result pins (north). The
# tracker and scheduler take the open rows between the two groups.
# The record columns are 16.2 um wide. At 13 um, global routing overflowed
# at the register files' pin rows, where each column carries both files'
# data pins and the wires that pass them north and south.
set site_width 0.054
set descriptor_column 13.986
set descriptor_pair_width [expr {16.72 + $descriptor_column + 8.36}]
set descriptor_y [expr {$die_height - 42.0 - 1.08}]

# Query pins stand over the descriptor column, the tag SRAM and the logic
# east of it, never over the data SRAM. Over the data SRAM their wires had
# to run east in the 1 um above the SRAMs, and global routing overflowed by
# two tracks at the tag SRAM's north-east corner.
set query_pins_x0 16.72
set query_pins_x1 [expr {$descriptor_pair_width + 21.0}]
set record_column 16.2
set record_pair_width [expr {2 * 8.36 + $record_column}]
set record_pairs_x [expr {$site_width * floor(($die_width - 4 * $record_pair_width - 0.3) / $site_width)}]
set record_y 21.6

# The request, fetch and completion pins stand in the 20 um west of the
# reorder buffer, above the bank column of the top. Their wires then run to
# the stations and down to the south strip over the banks, not through the
# space west of the banks.
set south_pins_x0 [expr {$record_pairs_x - 20.0}]

# Column mouths held to half density in global placement, in um
set mouth_margin 4.0
set mouth_depth 10.8

# The top's query_ready register stands in the north strip at the middle of
# the die (x = 102.95 here), straight above the clock pin. query_ready_next
# leaves in the gap between the result pins of the first two record pairs,
# next to it.
set ready_pin_x 101.5

# Rows stop this far from the macros, so their pin edge stays reachable
set sram_halo_x 2.0
set sram_halo_y 1.0

# Layers
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.62

# Spare cells
# A group for every 250 registers of a 40 um tile, none farther than 50 um
# from a register when they are placed. Legalisation and the tree move
# cells by a few microns, and the plan's reach of 60 um holds at sign-off.
set spare_tile 40.0
set spare_registers_per_group 250
set spare_plan_reach 50.0

# Pin strips
# The 196 request, fetch and completion pins in the 20 um west of the
# reorder buffer have the deepest port buffers, five rows of eight sites a
# buffer with their padding. With the row inset and one row more, spares
# keep 1.89 um from every edge with pins.
set pin_strip 1.89
