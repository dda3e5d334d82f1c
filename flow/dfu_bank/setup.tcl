# Bank partition settings

# Outline
# 320 rows, of which the core holds 318; the width gives 52% at the first
# synthesis (cells plus macros).
set die_width 144.612
set die_height 86.4

# SRAM columns, west to east
# Two facing pairs of 256x128 macros (16.72 um wide), a logic column of
# 24 um inside each pair, and the middle between the pairs.
set site_width 0.054
set ram_width 16.72
set ram_y 1.08
set column_width 23.976
set pair_width [expr {2 * $ram_width + $column_width}]
set west_pair_x 0.0
set east_pair_x [expr {$site_width * floor(($die_width - $pair_width - 0.3) / $site_width)}]
set west_column_x0 [expr {$west_pair_x + $ram_width}]
set west_column_x1 [expr {$west_column_x0 + $column_width}]
set east_column_x0 [expr {$east_pair_x + $ram_width}]
set east_column_x1 [expr {$east_column_x0 + $column_width}]
set middle_x0 [expr {$west_pair_x + $pair_width}]
set middle_x1 $east_pair_x

# Rows stop this far from the SRAMs, so their pin edge stays reachable
set sram_halo_x 2.0
set sram_halo_y 1.0

# Layers
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
