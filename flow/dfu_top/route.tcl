# Top routing settings

# Clock nets keep to M4 to M7, so the trunk to the front end can run on M7
# over the partitions
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# Hold repair on routed wires pads the ends that miss by a small margin,
# which covers the step from routed estimates to extraction
set routed_hold_margin 2
