# Top ECO settings

set eco_repairs {design setup hold}

# Margins on the flow's extraction, in ps
# At closure sign-off read the top's worst FF hold 1.2 ps below the flow's
# (+8.1 against +9.3 ps), but flat timing with every partition read in full
# read it 7.5 ps below (+1.8 ps). Hold is held to 10 ps, so that flat
# timing keeps its margin too. In two columns sign-off read
# query_data[3] into the front end 11 ps below the flow (-1.3 ps), so hold
# is held to 15 ps. At the first routing of
# the top it read setup 16 ps worse (+30.0 against +46.0 ps), where the
# partitions read it better, so the top alone keeps a setup margin.
set eco_setup_margin 16
set eco_hold_margin 15

# About 3% of the top's 21,700 cells. An ECO larger than that means the
# routed estimates were far off, and the repair belongs in global routing.
# The top's ECO also repairs slew with 30% in hand on the long wires over
# the banks, whose slew the estimates before routing read low, and that
# added 141 buffers to the 378 of hold and timing.
set eco_cell_limit 650

# Drivers of the long wires over the banks
# The repeaters beside the bank pins and the column buffers each drive up to
# 150 um of M7, where no other repeater can stand. Repair before routing sized
# most of them down to BUFx3 and BUFx2 on the flow's estimates, and sign-off
# then read four of their far ends at up to 334 ps against the 320 ps limit.
# At BUFx6f two fill pins of u_bank0 still read 313 and 334 ps, at the end of
# wires that the router took partly on M5 and M6 around the strip, so the
# column buffers take BUFx12f.
# In the balanced top sign-off read two response repeaters' far ends over
# the east first-row bank at 337 and 342 ps behind BUFx6f, so the response
# repeaters take BUFx12f as the column buffers do.
set eco_least_drive {response_chain_*_repeater BUFx12f_ASAP7_75t_L column_* BUFx12f_ASAP7_75t_L}

# Slew repair keeps 30% of each limit in hand on the extracted wires. After
# the drivers above, sign-off still read one column buffer's input at
# 324 ps where the flow's extraction had it within 20% of the limit.
set eco_slew_margin 30
