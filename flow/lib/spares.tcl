# Spare cell groups, placed among the registers after global placement

# Kinds of a group, each with its cell and count. The kit has no
# multiplexer, so AO22 with a spare inverter on the select stands in.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  nand3 NAND3x1_ASAP7_75t_L 1
  nor3  NOR3x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  mux   AO22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L   3
  buf   BUFx2_ASAP7_75t_L   1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Register sites
set spare_registers {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend spare_registers [list [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The register nearest to the middle of a list of registers
proc spare_centre {registers} {
  set sum_x 0.0
  set sum_y 0.0
  foreach site $registers {
    set sum_x [expr {$sum_x + [lindex $site 0]}]
    set sum_y [expr {$sum_y + [lindex $site 1]}]
  }
  set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
  set best [lindex $registers 0]
  foreach site $registers {
    if {[spare_distance $site $middle] < [spare_distance $best $middle]} {
      set best $site
    }
  }
  return $best
}

# Pin strips
# No group stands in the band along an edge that carries pins, which the
# port buffers and their wires take. A group spreads up to about 2 um from
# its site when it is legalised, so a site keeps that much more from the edge.
set spare_group_spread 2.0
set spare_die_box [$spare_block getDieArea]
set spare_die [lmap value [list [$spare_die_box xMin] [$spare_die_box yMin] [$spare_die_box xMax] \
  [$spare_die_box yMax]] {expr {double($value) / $spare_dbu}}]
set spare_pin_edges {}
foreach bterm [$spare_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  foreach edge {S N W E} touches [list [expr {[$box yMin] <= [$spare_die_box yMin]}] \
    [expr {[$box yMax] >= [$spare_die_box yMax]}] [expr {[$box xMin] <= [$spare_die_box xMin]}] \
    [expr {[$box xMax] >= [$spare_die_box xMax]}]] {
    if {$touches && $edge ni $spare_pin_edges} {
      lappend spare_pin_edges $edge
    }
  }
}

proc spare_clear_of_pins {site} {
  global spare_die spare_pin_edges pin_strip spare_group_spread
  lassign $site x y
  lassign $spare_die x0 y0 x1 y1
  set clearance [expr {$pin_strip + $spare_group_spread}]
  if {"S" in $spare_pin_edges} {
    set y [expr {max($y, $y0 + $clearance)}]
  }
  if {"N" in $spare_pin_edges} {
    set y [expr {min($y, $y1 - $clearance)}]
  }
  if {"W" in $spare_pin_edges} {
    set x [expr {max($x, $x0 + $clearance)}]
  }
  if {"E" in $spare_pin_edges} {
    set x [expr {min($x, $x1 - $clearance)}]
  }
  return [list $x $y]
}

# Groups by tile: one for every spare_registers_per_group registers, each at
# the middle of an equal share of the tile's registers taken along its
# longer spread
set tiles [dict create]
foreach site $spare_registers {
  dict lappend tiles [list [expr {int([lindex $site 0] / $spare_tile)}] \
    [expr {int([lindex $site 1] / $spare_tile)}]] $site
}
set spare_sites {}
foreach key [lsort [dict keys $tiles]] {
  set members [dict get $tiles $key]
  set count [expr {int(ceil(double([llength $members]) / $spare_registers_per_group))}]
  set xs [lmap site $members {lindex $site 0}]
  set ys [lmap site $members {lindex $site 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $members]
  for {set share 0} {$share < $count} {incr share} {
    set first [expr {$share * [llength $members] / $count}]
    set last [expr {($share + 1) * [llength $members] / $count - 1}]
    lappend spare_sites [spare_clear_of_pins [spare_centre [lrange $members $first $last]]]
  }
}

# Any register beyond the planning reach gets a group of its own
while {1} {
  set farthest {}
  set farthest_distance 0.0
  foreach site $spare_registers {
    set nearest 1e9
    foreach group $spare_sites {
      set nearest [expr {min($nearest, [spare_distance $site $group])}]
    }
    if {$nearest > $farthest_distance} {
      set farthest $site
      set farthest_distance $nearest
    }
  }
  if {$farthest_distance <= $spare_plan_reach} {
    break
  }
  lappend spare_sites [spare_clear_of_pins $farthest]
}

# Cells of each group, inputs on the group's tie net and outputs open. The
# legaliser spreads them around the site. Flops stay free of dont_touch,
# because the tree builder stops on a dont_touch register.
set group_index 0
foreach site $spare_sites {
  set prefix [format "spare_g%02d" $group_index]
  set x [expr {round([lindex $site 0] * $spare_dbu)}]
  set y [expr {round([lindex $site 1] * $spare_dbu)}]

  set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie_master] ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tie0]
  foreach term [$tie getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      $term connect $tie_net
    }
  }

  foreach {kind master_name count} $spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] ${prefix}_${kind}_${index}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $term connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group_index
}
global_connect
puts "spares: $group_index groups for [llength $spare_registers] registers, clear of pin strips of [format %.2f $pin_strip] um on edges [join $spare_pin_edges {, }]"
