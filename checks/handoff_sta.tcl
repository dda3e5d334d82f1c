# Port slacks of one delivered level, mode and corner in OpenSTA

set out $::env(PORT_SLACKS)
set paths_out $::env(PORT_PATHS)
set summary_out $::env(SESSION_SUMMARY)
source [file join [file dirname [info script]] handoff_sta_read.tcl]

# Drivers without parasitics that have a load
# Unused carry outputs and tie cells have none, so they are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach word [regexp -all -inline {\S+} $text] {
  if {[llength [get_pins -quiet $word]]} {
    set net [get_nets -quiet -of_objects [get_pins $word]]
  } elseif {[llength [get_ports -quiet $word]]} {
    set net [get_nets -quiet $word]
  } else {
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    dict set unannotated $word 1
  }
}

# Rising arrival of a clock at a pin, early and late, or none
array set arrivals {}
proc rising_arrival {pin clock} {
  set name [get_full_name $pin]
  if {![info exists ::arrivals($name,$clock)]} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    set ::arrivals($name,$clock) {}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set ::arrivals($name,$clock) [list $early $late]
    }
  }
  return $::arrivals($name,$clock)
}

proc clock_arrival {pin clock} {
  set found [rising_arrival $pin $clock]
  if {![llength $found]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# Reference registers and registers that the clock reaches without a rising edge
# OpenSTA passes only the falling edge through a clock gate whose test
# enable is held high, so in the scan mode every register behind one is left
# without a clock there.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set summary [open $summary_out.tmp w]
puts $summary "unannotated loaded drivers [dict size $unannotated]"
foreach {match clock pin_name} [regexp -all -inline -- {-clock\s+(\w+)\s+-reference_pin\s+\{([^{}]+)\}} $sdc_text] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "the reference pin $pin_name is not one pin of $level"
  }
  set found [rising_arrival $pin $clock]
  puts $summary "reference $pin_name clock $clock [expr {[llength $found] ? "arrival [join $found :]" : "without a rising edge"}]"
}
set registers 0
array set edgeless {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  incr registers
  sta::redirect_string_begin
  report_arrival $pin
  if {![regexp {\^\) r [-0-9.]+:} [sta::redirect_string_end]]} {
    set edgeless([get_full_name [get_cells -of_objects $pin]]) 1
  }
}
puts $summary "registers without a rising clock edge [array size edgeless] of $registers"
close $summary

# Whether a port's data reaches or leaves such a register through logic
# A port can then stay timed in OpenSTA on its other paths while its worst
# one in the flow's timer ends or starts at an unclocked register.
array set register_cells {}
foreach cell [all_registers -cells] {
  set register_cells([get_full_name $cell]) 1
}
array set reaches {}
proc leaf_cell {instance} {
  set name [get_full_name $instance]
  if {[info exists ::register_cells($name)] || [get_property $instance is_macro]} {
    return 1
  }
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

proc touches_edgeless {net forward} {
  set key [list [get_full_name $net] $forward]
  if {[info exists ::reaches($key)]} {
    return $::reaches($key)
  }
  set ::reaches($key) 0
  set found 0
  set side [expr {$forward ? "input" : "output"}]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
    set instance [get_cells -of_objects $pin]
    if {[info exists ::edgeless([get_full_name $instance])]} {
      set found 1
      break
    }
    if {[leaf_cell $instance]} {
      continue
    }
    set other [expr {$forward ? "output" : "input"}]
    foreach next [get_pins -of_objects $instance -filter "direction == $other"] {
      set next_net [get_nets -quiet -of_objects $next]
      if {[llength $next_net] && [touches_edgeless $next_net $forward]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  set ::reaches($key) $found
  return $found
}

# Clock network pins from a clock pin back to the clock port
array set chains {}
proc clock_chain {pin} {
  set name [get_full_name $pin]
  if {[info exists ::chains($name)]} {
    return $::chains($name)
  }
  set chain [list $pin]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend chain {*}[get_ports -quiet -of_objects $net]
      break
    }
    set instance [get_cells -of_objects $driver]
    set inputs [lmap input [get_pins -of_objects $instance -filter "direction == input"] {
      expr {[sta::is_clock $input] ? $input : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "[get_full_name $driver] has [llength $inputs] clock inputs"
    }
    lappend chain $driver [lindex $inputs 0]
    set pin [lindex $inputs 0]
  }
  set ::chains($name) $chain
  return $chain
}

# Last pin that two clock pins share on their way from the port
proc common_pin {first second} {
  set names [lmap pin [clock_chain $second] {get_full_name $pin}]
  foreach pin [clock_chain $first] {
    if {[get_full_name $pin] in $names} {
      return $pin
    }
  }
  return ""
}

# Clock pin of the register that launches a path, none for a port
proc launch_clock_pin {startpoint} {
  if {[llength [get_ports -quiet [get_full_name $startpoint]]]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $startpoint] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# A gate input pin of a gate that has two inputs on one net. The flow's
# timer adds delay to every arc of such a gate, OpenSTA to none.
array set tied_gates {}
proc tied_input {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input"} {
    return 0
  }
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  if {![info exists ::tied_gates($name)]} {
    set nets {}
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {[llength $net]} {
        dict incr nets [get_full_name $net]
      }
    }
    set ::tied_gates($name) [expr {[llength [lmap count [dict values $nets] {
      expr {$count > 1 ? $count : [continue]}
    }]] > 0}]
  }
  return $::tied_gates($name)
}

# Worst setup and hold path of every port
set slacks [open $out.tmp w]
puts $slacks "port,direction,corner,setup_ps,hold_ps"
set details [open $paths_out.tmp w]
puts $details [join {port direction corner side slack_ps startpoint endpoint clock reference_pin reference_early_ps
  reference_late_ps common_pin common_early_ps common_late_ps unannotated tied_gates tied_delay_ps
  edgeless_reached} ,]
set ports [concat [lmap port [all_inputs] {list [get_full_name $port] in $port}] \
  [lmap port [all_outputs] {list [get_full_name $port] out $port}]]
foreach entry [lsort -index 0 $ports] {
  lassign $entry name direction port
  set end [expr {$direction eq "in" ? "-from" : "-to"}]
  set row [list $name $direction $corner]
  set port_net [get_nets -quiet $name]
  set edgeless_reached [expr {[array size edgeless] && [llength $port_net]
    ? [touches_edgeless $port_net [expr {$direction eq "in"}]] : 0}]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths $end $port -path_delay $side] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend row none
      continue
    }
    set slack [get_property $worst slack]
    lappend row [format %.4f $slack]

    # Everything is read off the path first, because a later arrival
    # report searches again and frees it.
    set startpoint [get_property $worst startpoint]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set clock [get_property $worst endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
    # The path's endpoint_clock_pin property crashes on an output delay without a reference pin
    set target [$worst target_clk_path]
    set reference [expr {$target eq "NULL" ? "" : [$target pin]}]
    set touched 0
    set tied 0
    set tied_delay 0.0
    set points [get_property $worst points]
    foreach point $points next [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[dict exists $unannotated [get_full_name $pin]]} {
        incr touched
      }
      if {$next ne "" && [tied_input $pin]} {
        incr tied
        set tied_delay [expr {$tied_delay + [get_property $next arrival] - [get_property $point arrival]}]
      }
    }

    # Where the output's capture edge counts from, and the clock path it shares with the launch
    set fields [list "" "" "" "" "" ""]
    if {$direction eq "out" && $reference ne "" && [sta::is_clock $reference]} {
      set launch [launch_clock_pin $startpoint]
      set common [expr {$launch eq "" ? "" : [common_pin $launch $reference]}]
      lassign [clock_arrival $reference $clock_name] reference_early reference_late
      set fields [list [get_full_name $reference] $reference_early $reference_late "" "" ""]
      if {$common ne ""} {
        lassign [clock_arrival $common $clock_name] common_early common_late
        lset fields 3 [get_full_name $common]
        lset fields 4 $common_early
        lset fields 5 $common_late
      }
    }
    puts $details [join [list $name $direction $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [format %.4f $slack] [get_full_name $startpoint] $endpoint \
      $clock_name {*}$fields $touched $tied [format %.4f $tied_delay] $edgeless_reached] ,]
  }
  puts $slacks [join $row ,]
}
close $slacks
close $details
file rename -force $summary_out.tmp $summary_out
file rename -force $out.tmp $out
file rename -force $paths_out.tmp $paths_out
