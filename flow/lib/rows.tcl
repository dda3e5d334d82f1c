# Row and site of a point, for cells that a level places itself

# Lower left corner and orientation of the site nearest x, y in um, in a row
# that holds a cell of the given width
proc snap_to_row {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x_low [$box xMin]
    set x_high [expr {[$box xMax] - round($width * $dbu)}]
    if {$x_high < $x_low} {
      continue
    }
    set site_x [expr {$x_low + $site_width * round(($x * $dbu - $x_low) / double($site_width))}]
    set site_x [expr {min(max($site_x, $x_low), $x_high - ($x_high - $x_low) % $site_width)}]
    set distance [expr {abs($site_x - $x * $dbu) + abs([$box yMin] - $y * $dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {double($site_x) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$row getOrient]]
    }
  }
  return $best
}

# Places an instance at the site nearest x, y
proc place_at_site {inst x y status} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  lassign [snap_to_row $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
  $inst setPlacementStatus $status
}
