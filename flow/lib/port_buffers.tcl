# Port buffers at their pins, held through placement and repair

# Each buffer that buffer_ports put on a port goes to the row site nearest
# its pin. The net between pin and buffer is kept from repair, so that no
# step takes the buffer out or puts a cell ahead of it. The buffer itself
# may still be sized, and a sized buffer keeps its place, so each one keeps
# two free sites on its right for the next two sizes up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
set port_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {$inst in $held_cells || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_at_site $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $width / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] PLACED
  $net setDoNotTouch 1
  lappend port_buffers $inst
  lappend port_pins $bterm
}

set_placement_padding -instances [get_cells [lmap inst $port_buffers {$inst getName}]] -right 2
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
lappend held_cells {*}$port_buffers

# Farthest buffer from its pin, along the axes
set farthest 0.0
foreach inst $port_buffers bterm $port_pins {
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) \
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax])) / 2.0 / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
}
puts "port buffers at their pins: [llength $port_buffers], farthest [format %.2f $farthest] um from its pin"
