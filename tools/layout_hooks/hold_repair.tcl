# Hold repair in the layout tool's own terms

# -hold_missed_only pads only the ends under the margin. Without it the tool
# also pads every end that meets the margin narrowly, which at the partitions'
# 600 boundary inputs costs more hold buffer area than the level may spend.
# A level may keep setup slack in hand, so that padding goes on the branches
# of a shared net rather than ahead of a late one.
if {![info exists hold_setup_margin]} {
  set hold_setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 50 -hold_missed_only
