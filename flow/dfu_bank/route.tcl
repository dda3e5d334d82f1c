# Bank routing settings

# Clock nets keep to M4 to M6, so their trunks run on M5 as estimated
set clock_layers M4-M6
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}

# Hold repair on routed wires pads the ends that miss by a small margin,
# which covers the step from routed estimates to extraction. At 2 ps the
# sign-off extraction left one SRAM data pin 0.2 ps short at FF. In the
# bank of 132.3 um height, 4 ps left the fill inputs 0.2 ps to spare at FF,
# against the 21 ps spread of the fill gate's registers.
set routed_hold_margin 8
