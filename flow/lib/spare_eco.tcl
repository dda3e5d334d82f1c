# Metal-only change on a routed level: a gate-level patch mapped onto spare
# cells, connected, and only the changed nets routed again

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set corners {SS FF}
source $flow/lib/kit.tcl
read_db $::env(ECO_BASE)
source $flow/$block_name/setup.tcl
source $flow/$block_name/route.tcl
source $::env(ECO_PATCH)
# A patch that only re-straps the revision has no cells
foreach name {patch_cells patch_drives} {
  if {![info exists $name]} {
    set $name {}
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {flop nand2 nor2 nand3 nor3 aoi21 oai21 aoi22 mux xor2 inv buf tiehi}

# Spares still free: inputs on their group's tie net, output open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_g*_tie0 [$net getName]])} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && [spare_is_free $inst]} {
    dict lappend free $kind $inst
  }
}
foreach kind $kinds {
  puts "spares free before the change: $kind [llength [dict get $free $kind]]"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net references
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch: no port $name"
  }
  set net [$bterm getNet]
  # Inputs are taken after their port buffer, outputs before it
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set io [[$other getMTerm] getIoType]
      if {[$bterm getIoType] eq "INPUT" && $io eq "OUTPUT"} {
        return [$other getNet]
      }
      if {[$bterm getIoType] eq "OUTPUT" && $io eq "INPUT" && [$other isInputSignal]} {
        return [$other getNet]
      }
    }
  }
  error "patch: port $name has no buffer"
}

proc pin_of {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  return $iterm
}

# The clock nets that reach register clock pins, traced back through
# buffers and inverters to their port, and never through a clock gate
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {net} {
  for {set guard 0} {$guard < 64} {incr guard} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks [inst_centre $inst]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set root [clock_root $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net $sinks]
  }
}
foreach clock [dict keys $leaves] {
  puts "clock $clock: [llength [dict get $leaves $clock]] ungated leaves"
}

proc nearest_leaf {clock point} {
  global leaves
  set best ""
  set best_distance 1e18
  foreach entry [dict get $leaves $clock] {
    lassign $entry net sinks
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - [lindex $point 0]) + abs([lindex $sink 1] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Patch cells in their given order, each on the free spare of its kind
# nearest to the cells and pins that it joins
set mapped [dict create]
set new_nets [dict create]
set changed_nets [dict create]

proc reference_point {reference} {
  global mapped
  switch -glob -- $reference {
    port:* {
      set net [port_net [string range $reference 5 end]]
    }
    d:* {
      set net [[pin_of [string range $reference 2 end] D] getNet]
    }
    pin:* {
      set path [string range $reference 4 end]
      set cell [file dirname $path]
      if {[dict exists $mapped $cell]} {
        return [inst_centre [dict get $mapped $cell]]
      }
      if {[[ord::get_db_block] findInst $cell] eq "NULL"} {
        return {}
      }
      return [inst_centre [[pin_of $cell [file tail $path]] getInst]]
    }
    default {
      return {}
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  return [inst_centre $driver]
}

proc resolve_net {reference point} {
  global mapped new_nets block
  switch -glob -- $reference {
    port:* {
      return [port_net [string range $reference 5 end]]
    }
    d:* {
      return [[pin_of [string range $reference 2 end] D] getNet]
    }
    clock:* {
      return [nearest_leaf [string range $reference 6 end] $point]
    }
    new:* {
      set name eco_[string range $reference 4 end]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    pin:* {
      set path [string range $reference 4 end]
      set cell [file dirname $path]
      if {[dict exists $mapped $cell]} {
        set iterm [[dict get $mapped $cell] findITerm [file tail $path]]
      } else {
        set iterm [pin_of $cell [file tail $path]]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "patch: $path drives no net yet; list its cell earlier"
      }
      return $net
    }
  }
  error "patch: unknown net reference $reference"
}

# Each cell goes on the free spare of its kind nearest to the cells and
# pins that it joins, in the patch's order
foreach {name kind pins} $patch_cells {
  set points {}
  foreach {pin reference} $pins {
    set point [reference_point $reference]
    if {[llength $point]} {
      lappend points $point
    }
  }
  # A cell with no inputs, a tie, goes next to the cells that it drives
  if {![llength $points]} {
    foreach {other other_kind other_pins} $patch_cells {
      foreach {pin reference} $other_pins {
        if {[string match pin:$name/* $reference] && [dict exists $mapped $other]} {
          lappend points [inst_centre [dict get $mapped $other]]
        }
      }
    }
  }
  if {![llength $points]} {
    error "patch: $name joins nothing placed; list it after the cells that it joins"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "patch: no free spare of kind $kind for $name"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free $kind] {
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set mapped $name $best
  puts [format "patch: %-20s %-6s on %-22s %6.1f um from its references" $name $kind [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Connections, outputs first so that every patch net has its driver. Pins
# that the patch does not name stay on the tie net.
proc move_pin {iterm net} {
  global changed_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}

set outputs [dict create]
foreach pass {OUTPUT INPUT} {
  foreach {name kind pins} $patch_cells {
    set inst [dict get $mapped $name]
    $inst setDoNotTouch 0
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
      }
      if {[[$iterm getMTerm] getIoType] ne $pass} {
        continue
      }
      set net [resolve_net $reference [inst_centre $inst]]
      if {$net eq ""} {
        error "patch: no net for $reference"
      }
      move_pin $iterm $net
      if {$pass eq "OUTPUT"} {
        dict set outputs $name $net
      }
    }
  }
}

# Changed registers take the patch's output
foreach {register cell} $patch_drives {
  set iterm [pin_of $register D]
  move_pin $iterm [dict get $outputs $cell]
  puts "patch: $register/D now on [[dict get $outputs $cell] getName]"
}

# Revision straps
# Each bit of the ID's revision byte that the patch gives another value
# moves its net to the other tie cell of its pair, and that cell's idle net
# to the cell left behind. Both cells and nets are dont_touch, which is
# lifted for the move alone.
if {[info exists patch_revision]} {
  set straps [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> index side]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set straps $index $side $iterm
        }
      }
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $straps $index high] || ![dict exists $straps $index low]} {
      error "patch: revision bit $index has no pair of tie cells"
    }
    set want [expr {($patch_revision >> $index) & 1 ? "high" : "low"}]
    set from [dict get $straps $index [expr {$want eq "high" ? "low" : "high"}]]
    set to [dict get $straps $index $want]
    set bit_net [$from getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] + [$bit_net getBTermCount] < 2} {
      continue
    }
    set idle_net [$to getNet]
    set held [list [$from getInst] [$to getInst] $bit_net]
    if {$idle_net ne "NULL"} {
      lappend held $idle_net
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
    $from disconnect
    if {$idle_net ne "NULL"} {
      $to disconnect
      $from connect $idle_net
    }
    $to connect $bit_net
    foreach object $held {
      $object setDoNotTouch 1
    }
    dict set changed_nets [$bit_net getName] 1
    puts "patch: revision bit $index now on [[$to getInst] getName]"
  }
}

# Spare flops take the patched RTL's register names, by which sign-off
# pairs registers and finds the new crossing
set renamed [dict create]
if {[info exists patch_names]} {
  foreach {name register} $patch_names {
    set inst [dict get $mapped $name]
    set spare [$inst getName]
    if {![$inst rename $register]} {
      error "patch: $spare cannot take the name $register"
    }
    dict set renamed $name $spare
    puts "patch: $spare is now $register"
  }
}

# Report of the mapping
set mapping [open $reports/spare_eco_mapping.rpt w]
foreach {name kind pins} $patch_cells {
  set inst [dict get $mapped $name]
  lassign [inst_centre $inst] x y
  set spare [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : [$inst getName]}]
  puts $mapping [format "%-20s %-6s %-24s %-26s (%.2f, %.2f) %s" $name $kind $spare \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
}
close $mapping

# Routing of the changed nets alone
# patch_layers names routing layers only. Cell pins are on M1, so a changed
# net always moves V1 cuts as well, and a re-strap touches V1 and M2 at least.
if {![info exists patch_layers]} {
  set patch_layers $signal_layers
}
set changed_list [lsort [dict keys $changed_nets]]
foreach name $changed_list {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_file [open $reports/spare_eco_nets.rpt w]
puts $changed_file [join $changed_list \n]
close $changed_file
puts "patch: [dict size $mapped] spares used, [llength $changed_list] nets routed again"

# The router moves the wires of nets next to the ones it routes. Every
# other net's wires are therefore held as fixed shapes while the changed
# nets are routed, and the layers over the patch's are closed around the
# change, so its wires keep to the patch's layers.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "patch: [llength $held] nets held"

set region {}
foreach name $changed_list {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $region]} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $region x0 y0 x1 y1
    set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $region x0 y0 x1 y1
set margin [expr {5 * $dbu}]
set die [$block getDieArea]
set closed {}
set top_index [[[ord::get_db_tech] findLayer [lindex [split $patch_layers -] 1]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
    lappend closed [odb::dbObstruction_create $block $layer [expr {max([$die xMin], $x0 - $margin)}] \
      [expr {max([$die yMin], $y0 - $margin)}] [expr {min([$die xMax], $x1 + $margin)}] \
      [expr {min([$die yMax], $y1 + $margin)}]]
  }
}
puts [format "patch: layers over %s closed from (%.1f, %.1f) to (%.1f, %.1f)" $patch_layers \
  [expr {double($x0) / $dbu - 5}] [expr {double($y0) / $dbu - 5}] [expr {double($x1) / $dbu + 5}] [expr {double($y1) / $dbu + 5}]]

set_routing_layers -signal $patch_layers -clock $patch_layers
global_route -congestion_report_file $reports/spare_eco_congestion.rpt

set drc_report $reports/spare_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# The held nets get their own wires back, and the rules are checked with
# them around the change. The router's own report counts the held shapes
# against the closed layers too, so it is kept only as a record.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}
set check_report $reports/spare_eco_check_drc.rpt
drt::check_drc -output_file $check_report -box [list [expr {max([$die xMin], $x0 - $margin)}] \
  [expr {max([$die yMin], $y0 - $margin)}] [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
if {[file exists $check_report] && [file size $check_report] > 0} {
  error "patch: the rules check found violations around the change, see $check_report"
}
check_antennas -report_file $reports/spare_eco_antenna.rpt
global_connect

write_db $build/eco.odb
write_def $build/eco.def
