# Clock, timing and area figures of a stage, for its reports

# Clock arrival at a pin in ps, midway between early and late, at one corner
proc clock_arrival {pin corner_name} {
  set text [with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 $pin]]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc with_output_to_variable {name command} {
  upvar $name text
  set channel [file tempfile path]
  close $channel
  uplevel 1 [list {*}$command > $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  return $text
}

# Register and SRAM clock pins of the core clock
proc clock_sinks {} {
  set registers {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
          lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend registers "[$inst getName]/CLK"
    }
  }
  return [list $registers $macros]
}

# Insertion at registers and at SRAM clock pins, at each corner
proc report_insertion {file_name} {
  lassign [clock_sinks] registers macros
  set early {}
  if {[info exists ::early_branch_registers]} {
    foreach name $::early_branch_registers {
      lappend early "$name/CLK"
    }
    set tree_registers {}
    foreach pin $registers {
      if {$pin ni $early} {
        lappend tree_registers $pin
      }
    }
    set registers $tree_registers
  }
  set channel [open $file_name w]
  foreach corner_name $::corners {
    set times {}
    foreach pin $registers {
      set time [clock_arrival [get_pins $pin] $corner_name]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts $channel "$corner_name registers: no propagated clock"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%s registers %d: mean %.1f min %.1f max %.1f spread %.1f ps (source latency included)" \
      $corner_name [llength $times] $mean $low $high [expr {$high - $low}]]
    foreach pin $early {
      puts $channel [format "%s early register %s: %.1f ps" $corner_name $pin \
        [clock_arrival [get_pins $pin] $corner_name]]
    }
    foreach pin $macros {
      set time [clock_arrival [get_pins $pin] $corner_name]
      if {$time ne ""} {
        puts $channel [format "%s macro %s: %.1f ps, %+.1f from the register mean" $corner_name $pin $time \
          [expr {$time - $mean}]]
      }
    }
  }
  close $channel
}

# Hold buffers and SLVT cells as shares of the standard cells
proc report_cell_shares {file_name} {
  set cells 0
  set area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] \
        || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set channel [open $file_name w]
  puts $channel [format "standard cells %d, area %.1f um2" $cells $area]
  puts $channel [format "SLVT cells %d, %.2f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "hold buffers %d, area %.1f um2, %.2f%% of cell area" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $area}]]
  close $channel
}

# Setup and hold at each corner, skew, limits
proc report_stage {stage} {
  set reports $::reports
  foreach corner_name $::corners {
    report_checks -path_delay max -scenes $corner_name -group_path_count 10 -sort_by_slack \
      -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_$corner_name.rpt
    report_checks -path_delay min -scenes $corner_name -group_path_count 10 -sort_by_slack \
      -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$corner_name.rpt
  }
  set channel [open $reports/${stage}_summary.rpt w]
  foreach corner_name $::corners {
    foreach side {max min} {
      set text [with_output_to_variable text [list report_checks -path_delay $side -scenes $corner_name \
        -format slack_only -digits 1]]
      puts $channel "$corner_name $side: [string trim $text]"
    }
  }
  close $channel
  report_tns -max -digits 1 >> $reports/${stage}_summary.rpt
  report_tns -min -digits 1 >> $reports/${stage}_summary.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_summary.rpt
  report_clock_skew -digits 1 >> $reports/${stage}_summary.rpt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_insertion $reports/${stage}_insertion.rpt
  report_cell_shares $reports/${stage}_cells.rpt
  report_design_area > $reports/${stage}_area.rpt
}
