# Hand-off constraints of one routed level and mode with the reference registers' arrivals written in, one file a corner

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set mode $::env(MODE)
set delivered $::env(DELIVERED_SDC)
set reference_record $::env(HANDOFF_RECORD)
set record $::env(CORNER_RECORD)
set port_record $::env(CORNER_PORTS)
set prefix $::env(CORNER_SDC_PREFIX)
set clock_record $::env(CORNER_CLOCKS)

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}
set lines [read_lines $delivered]

# Reference variables and the clocks' source latencies
set reference_line {^(\s*)set\s+(\w+)\s+\{-clock\s+(\w+)\s+-reference_pin\s+\{([^{}]+)\}\}\s*$}
set latency_line {^\s*set_clock_latency\s+-source\s+([-0-9.]+)\s+\[get_clocks\s+(\w+)\]\s*$}
set references {}
set latencies {}
foreach line $lines {
  if {[regexp $reference_line $line -> indent name clock pin]} {
    dict set references $name [list $clock $pin]
  } elseif {[regexp $latency_line $line -> value clock]} {
    if {[dict exists $latencies $clock]} {
      error "$delivered sets the source latency of $clock twice"
    }
    dict set latencies $clock $value
  } elseif {[regexp {set_clock_latency} $line]} {
    error "$delivered has a clock latency of a form this script does not read: $line"
  }
}
if {![dict size $references]} {
  error "$delivered counts no port budget from a reference pin"
}

# Blocks of one corner, each in place of the reference it rebinds
set channel [open $::env(HANDOFF_CORNER_BLOCKS)]
set blocks {}
foreach block [read $channel] {
  set name [dict get $block variable]
  if {![dict exists $references $name]} {
    error "$::env(HANDOFF_CORNER_BLOCKS) rebinds $name, which $delivered does not count from a reference pin"
  }
  dict set blocks $name $block
}
close $channel

# Early and late arrival of each reference register at SS and FF
set corners {SS FF}
source $flow/lib/kit.tcl
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $delivered

set arrivals {}
dict for {name entry} $references {
  lassign $entry clock pin_name
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "the reference pin $pin_name of $name is not one pin of the routed $block_name"
  }
  foreach corner_name $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner_name -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin_name at $corner_name"
    }
    dict set arrivals $name $corner_name [list $early $late]
  }
}

# The midpoints must be the arrivals that the reference pins were chosen by
set channel [open $reference_record]
set rows [lrange [split [read -nonewline $channel] \n] 1 end]
close $channel
set checked 0
foreach row $rows {
  lassign [split $row ,] name clock pin_name ss_mid ff_mid
  if {![dict exists $references $name] || [lindex [dict get $references $name] 1] ne $pin_name} {
    error "$reference_record names $pin_name for $name, which $delivered does not"
  }
  foreach corner_name $corners recorded [list $ss_mid $ff_mid] {
    lassign [dict get $arrivals $name $corner_name] early late
    if {abs(($early + $late) / 2.0 - $recorded) > 0.002} {
      error "$pin_name arrives at [expr {($early + $late) / 2.0}] ps at $corner_name, not at the recorded $recorded ps"
    }
  }
  incr checked
}
if {$checked != [dict size $references]} {
  error "$reference_record lists $checked of the [dict size $references] reference pins"
}

# Ports that count from each reference
# The targets are read as the session holds the SDC's variables at its end,
# so a variable that the file sets twice stops the run.
set delay_line {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$}
set assigned {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s} $line -> name]} {
    dict incr assigned $name
  }
}
set channel [open $port_record.tmp w]
puts $channel "port,direction,variable"
set listed {}
foreach line $lines {
  if {![regexp $delay_line $line -> indent direction name side value target] || ![dict exists $references $name]} {
    continue
  }
  foreach {match used} [regexp -all -inline {\$(\w+)} $target] {
    if {[dict get $assigned $used] != 1} {
      error "$delivered sets $used [dict get $assigned $used] times, so its ports are not known at each use"
    }
  }
  set ports [uplevel #0 [list subst $target]]
  if {![llength $ports]} {
    error "$target of $delivered finds no port"
  }
  foreach port $ports {
    set key [list [get_full_name $port] $direction $name]
    if {![dict exists $listed $key]} {
      dict set listed $key 1
      puts $channel [join $key ,]
    }
  }
}
close $channel

# One file a corner
# An input's maximum delay adds the late arrival and its minimum the early
# one, and an output's maximum takes off the early arrival and its minimum
# the late one. The clock's source latency is taken out of both, because
# the timer adds it to a port delay of a propagated clock. A reference that a
# one-corner block rebinds gives way to that block, and its ports keep their
# delays, since they count from the block's virtual clock.
set channel [open $record.tmp w]
puts $channel "variable,clock,reference_pin,corner,early_ps,late_ps,source_latency_ps"
foreach corner_name $corners {
  set corner_lower [string tolower $corner_name]
  set text [list "# $block_name, $mode mode at $corner_name, generated by flow/lib/handoff_corner_sdc.tcl from [file tail $delivered] on the routed layout"]
  set number 0
  set skipping 0
  foreach line $lines {
    incr number
    if {$number == 1 && [string match "# *generated by*" $line]} {
      continue
    }
    if {[regexp {^\s*# Timed at one corner, the ports of (\w+) count from} $line -> name] && [dict exists $blocks $name]} {
      set skipping 1
    }
    if {$skipping && [regexp {^\s*#} $line]} {
      continue
    }
    set skipping 0
    if {[regexp $reference_line $line -> indent name clock pin_name] && [dict exists $blocks $name]} {
      lappend text "${indent}# The ports of $name count from the virtual clock [dict get $blocks $name clock] at the registers'" \
        "${indent}# mean arrival at $corner_name"
      foreach block_line [dict get $blocks $name lines $corner_name] {
        lappend text "$indent$block_line"
      }
      lassign [dict get $arrivals $name $corner_name] early late
      puts $channel [join [list $name $clock $pin_name $corner_name [format %.4f $early] [format %.4f $late] 0] ,]
    } elseif {[regexp $delay_line $line -> indent direction name side value target] && [dict exists $blocks $name]} {
      lappend text $line
    } elseif {[regexp $reference_line $line -> indent name clock pin_name]} {
      lassign [dict get $arrivals $name $corner_name] early late
      set latency [expr {[dict exists $latencies $clock] ? [dict get $latencies $clock] : 0.0}]
      lappend text "${indent}# $name counts from $pin_name, which the clock reaches at $corner_name"
      lappend text "${indent}# [format %.3f $early] ps early and [format %.3f $late] ps late, [format %g $latency] ps of it source latency"
      lappend text "${indent}set $name {-clock $clock}"
      puts $channel [join [list $name $clock $pin_name $corner_name [format %.4f $early] [format %.4f $late] \
        [format %g $latency]] ,]
    } elseif {[regexp $delay_line $line -> indent direction name side value target]} {
      if {![dict exists $references $name]} {
        error "line $number of $delivered uses \$$name, which counts from no reference pin: $line"
      }
      lassign [dict get $references $name] clock
      lassign [dict get $arrivals $name $corner_name] early late
      set latency [expr {[dict exists $latencies $clock] ? [dict get $latencies $clock] : 0.0}]
      set arrival [expr {($side eq "max") ^ ($direction eq "output") ? $late : $early}]
      set shift [expr {$arrival - $latency}]
      set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
      lappend text "${indent}set_${direction}_delay {*}\$$name -$side [format %.3f $value] $target"
    } elseif {[regexp {reference_pin} $line] || [llength [lmap {match name} [regexp -all -inline {\$(\w+)} $line] {
        expr {[dict exists $references $name] ? $name : [continue]}
      }]]} {
      error "line $number of $delivered uses a reference in a way this script does not rewrite: $line"
    } else {
      lappend text $line
    }
  }
  set out [open ${prefix}_$corner_lower.sdc.tmp w]
  puts $out [join $text \n]
  close $out
}
close $channel
foreach corner_name $corners {
  set corner_lower [string tolower $corner_name]
  file rename -force ${prefix}_$corner_lower.sdc.tmp ${prefix}_$corner_lower.sdc
}
set channel [open $clock_record.tmp w]
puts $channel "variable,clock,corner,source_latency_ps"
dict for {name block} $blocks {
  foreach corner_name $corners {
    puts $channel [join [list $name [dict get $block clock] $corner_name [dict get $block latency $corner_name]] ,]
  }
}
close $channel
file rename -force $record.tmp $record
file rename -force $port_record.tmp $port_record
file rename -force $clock_record.tmp $clock_record
