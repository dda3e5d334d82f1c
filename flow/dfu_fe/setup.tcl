# Front-end partition settings

# Outline
# 262 rows of 0.27 um. With 48 tracker entries the synthesis holds 30% more
# than the planned cells, so the front end is taller than planned to stay
# at 52% (cells plus macros) in the planned width.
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
set record_column 16.2
set record_pair_width [expr {2 * 8.36 + $record_column}]
set record_pairs_x [expr {$site_width * floor(($die_width - 4 * $record_pair_width - 0.3) / $site_width)}]
set record_y 21.6

# Rows stop this far from the macros, so their pin edge stays reachable
set sram_halo_x 2.0
set sram_halo_y 1.0

# Layers
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.62
