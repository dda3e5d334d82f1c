# Picture of one routed clock tree, from the saved DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_name $::env(PICTURE_CLOCK)
set early_pattern $::env(PICTURE_EARLY)

# Highlight groups and label colours of each part of the tree
set group(trunk) 1
set group(partition) 2
set group(early) 4
set group(registers) 0
set group(gated) 3
set colour(trunk) yellow
set colour(partition) cyan
set colour(early) red
set colour(registers) green
set colour(gated) magenta

proc fail {message} {
  error "clock picture: $message"
}

# Tree from the clock port
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no connected port $clock_name"
}
set root [[$port getNet] getName]
set order [list $root]
set level($root) 0
set gated($root) 0
set driver($root) ""
set partition_pins {}
for {set index 0} {$index < [llength $order]} {incr index} {
  set name [lindex $order $index]
  set net [$block findNet $name]
  set children($name) {}
  set registers($name) 0
  set early($name) 0
  set partitions($name) {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      lappend partitions($name) [$inst getName]
      lappend partition_pins $iterm
    } elseif {[regexp {^(BUF|HB|ICG)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set child [[$output getNet] getName]
          lappend children($name) $child
          lappend order $child
          set level($child) [expr {$level($name) + 1}]
          set gated($child) [expr {$gated($name) || [string match ICG* $cell]}]
          set driver($child) $inst
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers($name)
      if {$early_pattern ne "" && [string match $early_pattern [$inst getName]]} {
        incr early($name)
      }
    } else {
      fail "clock net $name reaches [$inst getName]/[[$iterm getMTerm] getName] ($cell)"
    }
  }
}

# Sinks below each net, leaves first
foreach name [lreverse $order] {
  foreach child $children($name) {
    incr registers($name) $registers($child)
    incr early($name) $early($child)
    lappend partitions($name) {*}$partitions($child)
  }
}
if {$registers($root) == 0 || [llength $partitions($root)] == 0} {
  fail "the tree of $clock_name reaches $registers($root) registers and [llength $partitions($root)] partitions"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $partitions($root) [$inst getName]] < 0} {
    fail "partition [$inst getName] is not clocked from $clock_name"
  }
}

# The trunk feeds more than one partition, or partitions and registers
foreach name $order {
  set count [llength $partitions($name)]
  if {$gated($name)} {
    set part($name) gated
  } elseif {$count > 1 || ($count == 1 && $registers($name) > 0)} {
    set part($name) trunk
  } elseif {$count == 1} {
    set part($name) partition
  } elseif {$early($name) > 0 && $early($name) == $registers($name)} {
    set part($name) early
  } else {
    set part($name) registers
  }
}

# Only the tree keeps its wires
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists part([$net getName])] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Buffers and clock gates as squares of 2.4 um, one special net a part
set layer [[$block getTech] findLayer M1]
set half [expr {int(1.2 * $units)}]
foreach name {trunk partition early registers gated} {
  set mark_net [odb::dbNet_create $block clock_marks_$name]
  $mark_net setSpecial
  set marks($name) [odb::dbSWire_create $mark_net ROUTED]
}
foreach name $order {
  if {$driver($name) eq ""} {
    set box [$port getBBox]
  } else {
    set box [$driver($name) getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $marks($part($name)) $layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}] NONE
}

foreach name $order {
  if {[select -type Net -name $name -highlight $group($part($name))] != 1} {
    fail "net $name cannot be picked out by its name"
  }
}
foreach name {trunk partition early registers gated} {
  select -type Net -name clock_marks_$name -highlight $group($name)
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true

# Legend in the lower right partition, and the port's name below the die
set die [$block getDieArea]
set right [expr {[$die xMax] / double($units)}]
set top [expr {[$die yMax] / double($units)}]
set legend_x [expr {$right * 0.56}]
set legend_y [expr {$top * 0.19}]
set cells 0
foreach name $order {
  if {$driver($name) ne ""} {
    incr cells
  }
}
set legend [list {} white "$clock_name tree, [llength $order] nets" {} white "$cells buffers and gates (squares)"]
set texts [list "trunk" "branches to partition pins" "top registers" "gated top registers" \
  "early branch to [string trimright $early_pattern *]"]
foreach name {trunk partition registers gated early} text $texts {
  if {$name ne "early" || $early($root) > 0} {
    lappend legend $name $colour($name) $text
  }
}
set line 0
foreach {name label_colour text} $legend {
  add_label -position [list $legend_x [expr {$legend_y - 5.5 * $line}]] -anchor "left center" \
    -color $label_colour -size 10 $text
  incr line
}
set port_box [$port getBBox]
add_label -position [list [expr {[$port_box xMin] / double($units)}] -4.0] -anchor "center" \
  -color white -size 10 $clock_name

file delete -force $::env(PICTURE_PNG)
save_image -area [list 0 -8.0 $right $top] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  fail "no picture written to $::env(PICTURE_PNG)"
}
puts "[llength $order] nets of $clock_name, $registers($root) registers, partitions $partitions($root)"
