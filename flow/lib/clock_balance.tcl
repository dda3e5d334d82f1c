# Clock balance: bring the groups of a built tree to a common arrival
#
# Groups are the clock pins in clock_balance_pins and every subtree that
# holds only the level's own registers. Each has a target at SS on the
# routed layout. After the tree (clock_balance_stage cts), nothing is made
# faster, so the group that is latest against its target sets the common
# arrival, and every other group gets buffers ahead of it while each one
# brings it nearer to that. Placement estimates read the register leaves
# later than extraction does, by clock_balance_register_offset against the
# pins, which is taken off first. On the routed layout (stage eco) the
# arrivals are extracted ones, and a group may also lose buffers of the
# first step, a buffer for each step that it is late.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {![info exists clock_balance_report]} {
  set clock_balance_report ${clock_balance_stage}_balance
}
set balance_report [open $reports/$clock_balance_report.rpt w]
set clock_balance_changes 0

proc clock_cell_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name] || [string match INV* $name]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $name]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

proc clock_cell_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Register clock pins below a net, and whether a partition pin lies there
proc clock_leaves {net} {
  set registers {}
  set partition 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set partition 1
      continue
    }
    set output [clock_cell_output $inst]
    if {$output ne ""} {
      if {[$output getNet] ne "NULL"} {
        lassign [clock_leaves [$output getNet]] below below_partition
        lappend registers {*}$below
        set partition [expr {$partition || $below_partition}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst getName] ni $::early_branch_registers} {
      lappend registers "[$inst getName]/CLK"
    }
  }
  return [list $registers $partition]
}

# Roots of the subtrees that hold only registers, each with its registers
proc register_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_cell_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [clock_leaves [$output getNet]] registers partition
    if {$partition} {
      lappend roots {*}[register_roots [$output getNet]]
    } elseif {[llength $registers]} {
      lappend roots [list [clock_cell_input $inst] $registers]
    }
  }
  return $roots
}

proc mean_arrival {pins corner_name} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival [get_pins $pin] $corner_name]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The balance buffer that drives a pin alone, if any
proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# The pin below a chain of balance buffers, where a group is measured
proc below_balance {iterm} {
  while {[string match clock_balance_* [[$iterm getInst] getName]]} {
    set loads {}
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set iterm [lindex $loads 0]
  }
  return $iterm
}

# Puts a buffer ahead of one input pin, beside it
# The pin's own shape gives the place, because the origin of a partition
# lies up to 130 um from its clock pin, and a buffer put there was counted
# at one step but came 126 ps late at the ECO stage's measurement.
proc buffer_ahead {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  place_at_site $buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] PLACED
  set new_net [odb::dbNet_create $block ${name}_clock]
  $new_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  return $buffer
}

proc remove_ahead {iterm buffer} {
  set net [[$buffer findITerm A] getNet]
  set new_net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  $iterm connect $net
}

# Groups: name, the pin that delays go ahead of, the pins measured, target, offset
set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach {pin target} $clock_balance_pins {
  set iterm [$block findITerm $pin]
  set driver [[$iterm getNet] getFirstOutput]
  set ahead $iterm
  if {$driver ne "NULL" && [[$iterm getNet] getITermCount] == 2 && [clock_cell_output [$driver getInst]] ne ""
      && ![string match clock_balance_* [[$driver getInst] getName]]} {
    set ahead [clock_cell_input [$driver getInst]]
  }
  lappend groups [list $pin $ahead [list $pin] $target 0.0]
}
foreach root [register_roots $clock_net] {
  lassign $root input registers
  set input [below_balance $input]
  set name "registers below [[$input getInst] getName] ([llength $registers])"
  lappend groups [list $name $input $registers $clock_balance_register_target $clock_balance_register_offset]
}
if {$clock_balance_stage eq "eco"} {
  set groups [lmap group $groups {lset group 4 0.0}]
}

# A delay ahead of a group moves every pin of it alike, so a group's mean is
# followed at the pin that the delays go ahead of
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc group_arrival {group corner_name} {
  lassign $group name ahead pins target offset base probe
  set probe_time [clock_arrival [get_pins [pin_name $ahead]] $corner_name]
  return [expr {[dict get $base $corner_name] + $probe_time - [dict get $probe $corner_name]}]
}
set measured {}
foreach group $groups {
  lassign $group name ahead pins target offset
  set base {}
  set probe {}
  foreach corner_name {SS FF} {
    dict set base $corner_name [mean_arrival $pins $corner_name]
    dict set probe $corner_name [clock_arrival [get_pins [pin_name $ahead]] $corner_name]
  }
  lappend measured [list $name $ahead $pins $target $offset $base $probe]
}
set groups $measured

# Balance buffers ahead of each group, nearest first
proc balance_chain {iterm} {
  set chain {}
  while {[set buffer [balance_driver $iterm]] ne ""} {
    lappend chain $buffer
    set iterm [$buffer findITerm A]
  }
  return $chain
}

# Delay of a balance buffer at SS, the mean over those in place
proc balance_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
      set input [clock_arrival [get_pins [$inst getName]/A] SS]
      set output [clock_arrival [get_pins [$inst getName]/Y] SS]
      lappend delays [expr {$output - $input}]
    }
  }
  if {![llength $delays]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# The common arrival
# On the routed layout a group may come earlier by the buffers of its chain
set step [balance_step]
set reference -1e9
foreach group $groups {
  lassign $group name ahead pins target offset
  set lateness [expr {[group_arrival $group SS] - $offset - $target}]
  if {$clock_balance_stage eq "eco"} {
    set lateness [expr {$lateness - $step * [llength [balance_chain $ahead]]}]
  }
  set reference [expr {max($reference, $lateness)}]
}
# Each partition's view assumes its target, so no group is aimed earlier
set reference [expr {max($reference, 0.0)}]
puts $balance_report [format "%s: common lateness against the targets %+.1f ps at SS, balance buffer %.1f ps" \
  $clock_balance_stage $reference $step]

# Delays
set masters [lmap name $clock_balance_buffers {$db findMaster $name}]
set index 0
while {[$block findInst clock_balance_$index] ne "NULL"} {
  incr index
}
foreach group $groups {
  lassign $group name ahead pins target offset base probe
  set wanted [expr {$target + $reference + $offset}]
  set removed 0
  set added {}

  # Buffers off, on the routed layout, one for each step that the group is late
  if {$clock_balance_stage eq "eco"} {
    set chain [balance_chain $ahead]
    set late [expr {[group_arrival $group SS] - $wanted}]
    while {[llength $chain] && $late > $step / 2} {
      set buffer [lindex $chain 0]
      set chain [lrange $chain 1 end]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      $ahead disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $ahead connect $input_net
      set late [expr {$late - $step}]
      incr removed
      incr clock_balance_changes
    }
    set shift [expr {-$step * $removed}]
  } else {
    set shift 0.0
  }

  # Buffers on
  set insert_at $ahead
  while {[llength [balance_chain $insert_at]]} {
    set insert_at [[lindex [balance_chain $insert_at] end] findITerm A]
  }
  if {$clock_balance_stage eq "eco"} {
    # Extracted wires stay as they are until the router runs, so a new
    # buffer is counted at the step measured above
    set count [expr {$removed ? 0 : int(floor(([group_arrival $group SS] - $wanted) / -$step + 0.5))}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [buffer_ahead $insert_at [lindex $masters 0] clock_balance_$index]
      set insert_at [$buffer findITerm A]
      lappend added [[lindex $masters 0] getName]
      incr index
      incr clock_balance_changes
    }
    set shift [expr {$shift + $step * $count}]
    puts $balance_report [format "%-44s target %5.1f  SS %5.1f -> %5.1f (counted)  buffers off %d on %d" \
      $name $target [dict get $base SS] [expr {[dict get $base SS] + $shift}] $removed [llength $added]]
    continue
  }
  set done 0
  while {!$done} {
    set remaining [expr {$wanted - [group_arrival $group SS]}]
    set done 1
    foreach master $masters {
      set buffer [buffer_ahead $insert_at $master clock_balance_$index]
      estimate_parasitics -placement
      set left [expr {$wanted - [group_arrival $group SS]}]
      if {abs($left) < abs($remaining)} {
        lappend added [$master getName]
        set insert_at [$buffer findITerm A]
        incr index
        set done [expr {abs($left) <= $clock_balance_tolerance}]
        break
      }
      remove_ahead $insert_at $buffer
      estimate_parasitics -placement
    }
  }
  puts $balance_report [format "%-44s target %5.1f  SS %5.1f -> %5.1f  FF %5.1f -> %5.1f  buffers %d %s" \
    $name $target [dict get $base SS] [group_arrival $group SS] [dict get $base FF] [group_arrival $group FF] \
    [llength $added] $added]
}
close $balance_report
