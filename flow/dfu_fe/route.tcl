# Front-end routing settings

# Clock nets keep to M4 to M6, so their trunks run on M5 as estimated
set clock_layers M4-M6

# Below the reorder buffer the response bits fan out east and west to their
# columns, and with half of M2 held back global routing left one track of
# overflow on 16 edges there, and the register files' pin edges left two more. The
# layers keep more of their tracks for global routing.
set layer_adjustments {M2 0.4 M3 0.25 M4 0.1 M5 0.05 M6 0.1}

# Hold repair on routed wires pads the ends that miss by a small margin,
# which covers the step from routed estimates to extraction. At 2 ps one
# register file data pin still missed by 0.5 ps once extracted, and at 4 ps
# the rsp_visible input register missed by 0.9 ps at FF.
set routed_hold_margin 6
