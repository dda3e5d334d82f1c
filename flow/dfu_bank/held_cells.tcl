# Clock gates at their registers
# Each gate stands at the middle of the registers it clocks, as the first
# placement left them. Timing-driven placement would otherwise pull a gate
# toward its enable logic at the port buffers on the north edge, and the tree
# builder then runs the whole ungated tree down to it: in a placement
# without this step the fill gate stood 95 um from its registers and the
# bank's registers came 40 ps later at SS.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_at_site $inst [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] PLACED
  lappend held_cells $inst
  puts "clock gate [$inst getName] at the middle of its $count registers"
}
