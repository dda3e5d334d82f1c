# Top routing settings

# Clock nets keep to M4 to M7, so the trunk to the front end can run on M7
# over the partitions
set clock_layers M4-M7
# The top's cells stand at a third of the density of the partitions' cells,
# so fewer M2 and M4 tracks are held back for pin access. With the
# partitions' 0.5 and 0.2, global routing overflowed by about 1,300 tracks
# on M2 and M4 in the channel between banks 2 and 1, where the first stage
# of the response OR and the repeaters of the fill bus stand.
set layer_adjustments {M2 0.3 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

# Hold repair on routed wires pads the ends that miss by a small margin,
# which covers the step from routed estimates to extraction. At 2 ps the
# fill buffer's l2_fill_data inputs missed by 4 ps at FF once extracted, and
# at 8 ps scan_in[4] into bank 2 missed by 1.7 ps.
set routed_hold_margin 14

# Hold repair keeps 45 ps of setup in hand, so that the fill data's padding
# for the entries goes behind the fan-out and not ahead of desc_word, which
# shares each input net. At 30 ps a delay cell ahead of one such net left
# l2_fill_data[172] into desc_word[44] at +32.3 ps in the flat run, against
# +40 ps for the next path.
set hold_setup_margin 45
