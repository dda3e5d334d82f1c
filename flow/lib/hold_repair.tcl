# Hold repair with the kit's delay cells

# Every partition input has a minimum delay of 0 ps from the mean clock
# arrival, so each input register needs about 35 ps of path at SS once
# derates and uncertainty are counted. The HB delay cells give that in one
# cell, where buffers take three, so they are freed for hold repair alone.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
source $::env(LAYOUT_HOOKS)/hold_repair.tcl
set_dont_use $delay_cells
