# Bank ECO settings

set eco_repairs {design setup hold}

# Margins on the flow's extraction, in ps
# Of the five ends that sign-off read worst at FF hold, the SRAM data pins
# read up to 2.7 ps worse there than here (wd_in[55] of data SRAM 2, +1.0
# against +3.7 ps), so hold is held to 3 ps. Sign-off read setup better
# than the flow, so setup needs no margin beyond the constraints'. In the
# bank of 132.3 um height, sign-off read the fill inputs 2.7 ps worse than
# the flow at FF (fill_data[349] +0.2 ps), so hold is held to 6 ps.
set eco_setup_margin 0
set eco_hold_margin 6

# About 2% of the bank's 5,499 cells. An ECO larger than that means the
# routed estimates were far off, and the repair belongs in global routing.
set eco_cell_limit 100
