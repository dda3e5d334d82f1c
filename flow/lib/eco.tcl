# ECO stage: repair on extracted wires at SS and FF, incremental routing of the changes

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports
set start_time [clock seconds]

# A level may run the ECO twice, the second pass on the first one's layout
set eco_input route
set eco_output eco
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
  set eco_output $::env(ECO_OUTPUT)
}

set corners {SS FF}
set constraints_by_corner 1
source $flow/lib/kit.tcl
source $flow/lib/clock_report.tcl
read_db $build/$eco_input.odb
source $flow/$block_name/setup.tcl
source $flow/$block_name/clock.tcl
source $flow/$block_name/route.tcl
source $flow/$block_name/eco.tcl
if {[info exists eco_slew_margin]} {
  set design_slew_margin $eco_slew_margin
}
set design_repair_options {}
if {[info exists design_slew_margin]} {
  set design_repair_options [list -slew_margin $design_slew_margin]
}
set ::clock_tree_built 1
read_constraints
propagate_clocks
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
# A level whose long wires run on the upper layers estimates its signal wires there
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}

set block [ord::get_db_block]

# Early branch and direct outputs
# The cells and nets that the earlier stages built by hand are kept from
# repair, as the placement keeps the direct output paths
if {[info exists early_branch_registers]} {
  set_dont_touch [get_cells early_branch_*]
  set_dont_touch [get_nets early_branch_clock_*]
}
if {[info exists direct_outputs]} {
  foreach port $direct_outputs {
    set net [[$block findBTerm $port] getNet]
    set path_nets 0
    while {1} {
      set_dont_touch [get_nets [$net getName]]
      incr path_nets
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential]} {
        break
      }
      set_dont_touch [get_cells [$driver getName]]
      set net [[$driver findITerm A] getNet]
    }
    puts "$port: $path_nets nets and their cells kept from repair"
  }
}

# Extracted wires at both corners, from the kit's one rules file
proc read_extraction {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::build/${::eco_output}_extracted.spef
  write_spef $spef
  foreach corner_name $::corners {
    read_spef -corner $corner_name $spef
  }
  file delete $spef
  constraints_follow_wires
}

# Slacks in ps of the endpoints under a limit at one corner, worst first
proc end_slacks {side corner_name count limit} {
  set command [list report_checks -path_delay $side -scenes $corner_name -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit -format end -digits 2]
  set text [with_output_to_variable text $command]
  set slacks {}
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    lappend slacks $slack
  }
  return [lsort -real $slacks]
}

# Worst slack, TNS, failing ends and ends under the margin, by corner and side
proc timing_figures {} {
  set figures {}
  foreach corner_name $::corners {
    foreach side {max min} margin [list $::eco_setup_margin $::eco_hold_margin] {
      set worst [lindex [end_slacks $side $corner_name 1 1e9] 0]
      set under [end_slacks $side $corner_name 1000000 $margin]
      set tns 0.0
      set failing 0
      foreach slack $under {
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      dict set figures $corner_name $side [list $worst $tns $failing [llength $under]]
    }
  }
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  return $figures
}

proc write_summary {file_name before after notes} {
  set channel [open $file_name w]
  puts $channel [format "ECO on %s.odb of %s: setup margin %s ps, hold margin %s ps, repairs: %s" \
    $::eco_input $::block_name $::eco_setup_margin $::eco_hold_margin $::eco_repairs]
  foreach line $notes {
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "%-6s %-6s %10s %10s %10s %10s %8s %8s %8s %8s" corner check "WNS" "WNS" "TNS" "TNS" \
    failing failing "<margin" "<margin"]
  puts $channel [format "%-6s %-6s %10s %10s %10s %10s %8s %8s %8s %8s" "" "" before after before after \
    before after before after]
  foreach corner_name $::corners {
    foreach side {max min} check {setup hold} {
      lassign [dict get $before $corner_name $side] worst_before tns_before failing_before under_before
      lassign [dict get $after $corner_name $side] worst_after tns_after failing_after under_after
      puts $channel [format "%-6s %-6s %10s %10s %10.1f %10.1f %8d %8d %8d %8d" $corner_name $check \
        $worst_before $worst_after $tns_before $tns_after $failing_before $failing_after $under_before $under_after]
    }
  }
  puts $channel ""
  foreach limit {"max slew" "max capacitance" "max fanout"} count_before [dict get $before limits] \
      count_after [dict get $after limits] {
    puts $channel [format "%-16s violations %6d before %6d after" $limit $count_before $count_after]
  }
  puts $channel [format "run time %d s" [expr {[clock seconds] - $::start_time}]]
  close $channel
}

# Before repair
read_extraction
set before [timing_figures]
report_stage ${eco_output}_before

# Repairs that the level allows and the figures ask for
set needs {}
foreach corner_name $corners {
  foreach side {max min} repair {setup hold} margin [list $eco_setup_margin $eco_hold_margin] {
    set worst [lindex [dict get $before $corner_name $side] 0]
    if {$repair in $eco_repairs && $worst ne "" && $worst < $margin} {
      dict lappend needs $repair "$repair at $corner_name"
    }
  }
}
if {"design" in $eco_repairs && [tcl::mathop::+ {*}[dict get $before limits]] > 0} {
  dict lappend needs design "slew, capacitance or fanout limits"
}
# A level that keeps a slew margin repairs against it, which the counts of
# violations above do not see
if {"design" in $eco_repairs && [info exists design_slew_margin]} {
  dict lappend needs design "slew margin of $design_slew_margin%"
}

# The routed database passes on unchanged, with a date of its own so that
# make takes it as newer than the stage's sum file
proc pass_on_routed {reason} {
  puts "ECO: $reason"
  write_summary $::reports/${::eco_output}_summary.rpt $::before $::before [list "ECO: $reason" \
    "$::eco_output.odb is $::eco_input.odb unchanged; the router did not run"]
  foreach suffix {odb def} {
    file copy -force $::build/$::eco_input.$suffix $::build/$::eco_output.$suffix
    file mtime $::build/$::eco_output.$suffix [clock seconds]
  }
  exit
}

# A level with a balancing step checks its groups on every pass
if {[info exists clock_balance_pins]} {
  dict lappend needs balance "clock balance"
}
if {![llength $needs]} {
  pass_on_routed "nothing to repair"
}
puts "ECO: repairs needed for [join [concat {*}[dict values $needs]] {, }]"

# Layout as routed, with the fillers out of the rows
remove_fillers

proc layout_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [layout_state] cells_before nets_before

# Repair
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Least drive
# A level may name cells that keep at least a given drive, whatever the
# repairs before routing sized them to. Wider cells are left as they are.
if {[info exists eco_least_drive]} {
  foreach {pattern master_name} $eco_least_drive {
    set least [[ord::get_db] findMaster $master_name]
    set upsized 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] getWidth] < [$least getWidth]} {
        $inst swapMaster $least
        incr upsized
      }
    }
    puts "ECO: $upsized cells $pattern sized up to $master_name"
  }
}

# Clock balance on the extracted tree, ahead of the repairs that depend on it
if {[info exists clock_balance_pins]} {
  set clock_balance_stage eco
  set clock_balance_report ${eco_output}_balance
  source $flow/lib/rows.tcl
  source $flow/lib/clock_balance.tcl
  if {$clock_balance_changes && "hold" in $eco_repairs} {
    dict lappend needs hold "hold after the balance moved a group"
  }
}

if {[dict exists $needs design]} {
  repair_design {*}$design_repair_options
}
# Setup repair sizes no cell down. Left to it, a repair of four ends on the
# front end also sized 921 cells down off the late paths, each of them a
# net to route again.
if {[dict exists $needs setup]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
}
if {[dict exists $needs hold]} {
  set hold_margin $eco_hold_margin
  source $flow/lib/hold_repair.tcl
}

# Changed cells and the nets whose pins changed
lassign [layout_state] cells_after nets_after
set changed_cells {}
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  } elseif {$state ne [dict get $cells_before $name]} {
    incr moved
  } else {
    continue
  }
  dict set changed_cells $name 1
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set notes [list [format "cells added %d, resized %d, moved %d, removed %d; nets routed again %d" \
  $added $resized $moved $removed [dict size $changed_nets]]]
puts "ECO: [lindex $notes 0]"

if {![dict size $changed_cells] && !$removed} {
  global_route -end_incremental
  pass_on_routed "repair changed no cell"
}
if {$added > $eco_cell_limit} {
  error "ECO: $added cells added, over the level's limit of $eco_cell_limit"
}

# Legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Incremental routing
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# The router can stop on a pin that it finds no access point for, on a net
# that the ECO did not touch (DRT-1231). The error names no net to the
# script, so every signal wire goes and the nets are routed again from their
# guides, at the cost of one whole detailed route.
set drc_report $reports/${eco_output}_drc.rpt
set route_options [list -output_drc $drc_report -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  puts "ECO: detailed routing stopped ($message); routing every signal net again from its guides"
  lappend notes "detailed routing stopped ($message) and every signal net was routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_options
}
if {[file size $drc_report] > 0} {
  error "ECO: the router left violations, see $drc_report"
}
lappend notes "router violations 0 (reports/${eco_output}_drc.rpt)"
check_antennas -report_file $reports/${eco_output}_antenna.rpt

# Fillers
# SLVT cells sit in their own implant, so each threshold needs its own fillers
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/$eco_output.odb
write_def $build/$eco_output.def

# After repair
read_extraction
set after [timing_figures]
report_stage ${eco_output}_after
foreach corner_name $corners {
  foreach side {max min} check {setup hold} {
    set under [lindex [dict get $after $corner_name $side] 3]
    if {$under} {
      lappend notes "ECO: $under $check ends at $corner_name remain under the margin"
      puts [lindex $notes end]
    }
  }
}
write_summary $reports/${eco_output}_summary.rpt $before $after $notes
