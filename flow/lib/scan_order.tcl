# Scan chains ordered after the clock tree
#
# The chains are stitched by location at placement, so neighbouring flops
# often hang on different clock gates, and every such link must cover the
# skew between two gated branches with hold padding. Once the tree is
# built, each chain of scan_order_chains is stitched again in the order of
# its clock tree: the flops of one leaf buffer follow each other, nearest
# first, and sibling branches follow each other latest first, so a link
# between branches runs from a later clock to an earlier one and needs no
# padding. Buffers that fed only the old links are removed.
set block [ord::get_db_block]

proc scan_clock_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm GCLK]
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock arrival at a pin in ps, midway between early and late, at one corner
proc scan_arrival {pin corner_name} {
  set text [with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 $pin]]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc scan_output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Repair puts buffers, inverter pairs and delay cells on the links
proc scan_link_cell {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# The SI pin that a net reaches through buffers, with the buffers on the way
proc scan_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst] {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [scan_link_cell $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [scan_next_flop $output] flop buffers
        if {$flop ne ""} {
          return [list $flop [linsert $buffers 0 $inst]]
        }
      }
    }
  }
  return {"" {}}
}

# Members of one chain in their stitched order, from the scan_in port, and
# the buffers on its links
proc scan_chain_members {in_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_name] getNet]
  set members {}
  set link_buffers {}
  set head ""
  while {1} {
    lassign [scan_next_flop $net] flop buffers
    if {$flop eq ""} {
      return [list $head $members $link_buffers $net]
    }
    if {$head eq ""} {
      set head [[$flop findITerm SI] getNet]
    } else {
      lappend link_buffers {*}$buffers
    }
    if {[llength $members] > 100000} {
      error "scan chain from $in_name does not end"
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# The pin that the chain's last flop drives towards scan_out: the input of
# the first buffer behind it, or the port itself
proc scan_tail {out_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $out_name]
  set net [$bterm getNet]
  set tail $bterm
  for {set guard 0} {$guard < 64} {incr guard} {
    # A net that also feeds logic is shared with the function from here
    # back, so the chain's own tail stops at it. Past it, the tail would be
    # a buffer input that functional loads hang on, and the stitch would
    # move them to the new last flop.
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $tail
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "no driver behind $out_name"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  error "no flop behind $out_name"
}

# Flops below a clock net in tree order
proc scan_tree_order {net members_name} {
  upvar $members_name members
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $members [$inst getName]]} {
      lappend flops $inst
      continue
    }
    set output [scan_clock_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set below [scan_tree_order [$output getNet] members]
      if {[llength $below]} {
        set arrivals [lmap flop $below {dict get $members [$flop getName]}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        lappend branches [list $mean $below]
      }
    }
  }
  # Flops of one buffer, nearest first, from the one farthest from the branches' centre
  set order {}
  if {[llength $flops]} {
    set arrivals [lmap flop $flops {dict get $members [$flop getName]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lappend branches [list $mean $flops]
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend order {*}[lindex $branch 1]
  }
  return $order
}

# Nearest-neighbour order inside each run of flops that share a clock net
proc scan_local_order {flops start} {
  set result {}
  set runs {}
  set run {}
  set run_net ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne $run_net && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_net $net
    lappend run $flop
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set here $start
  foreach run $runs {
    set left $run
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        set distance [scan_distance $here [scan_location $flop]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend result $flop
      set here [scan_location $flop]
      set left [lreplace $left $best $best]
    }
  }
  return $result
}

set scan_order_report [open $reports/scan_order.rpt w]
foreach chain $scan_order_chains {
  lassign $chain in_name out_name clock_name corner_name
  lassign [scan_chain_members $in_name] head old_order link_buffers end_net
  if {$head eq ""} {
    error "scan chain $in_name has no flops"
  }
  set tail [scan_tail $out_name]
  set behind [$tail getNet]
  for {set guard 0} {$behind ne $end_net && $guard < 64} {incr guard} {
    set driver [scan_driver $behind]
    if {$driver eq "" || ![scan_link_cell [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set behind [[[$driver getInst] findITerm A] getNet]
  }
  if {$behind ne $end_net} {
    error "scan chain $in_name ends on [$end_net getName], away from $out_name"
  }

  # Clock arrival of every member at the ordering corner
  set members [dict create]
  foreach flop $old_order {
    set arrival [scan_arrival "[$flop getName]/CLK" $corner_name]
    if {$arrival eq ""} {
      error "no $clock_name arrival at [$flop getName]/CLK at $corner_name"
    }
    dict set members [$flop getName] $arrival
  }
  set root [[$block findBTerm $clock_name] getNet]
  set order [scan_tree_order $root members]
  if {[llength $order] != [llength $old_order]} {
    error "the $clock_name tree reaches [llength $order] of the [llength $old_order] flops of chain $in_name"
  }
  set start [scan_location [[scan_driver $head] getInst]]
  set order [scan_local_order $order $start]

  # A chain must not end on the first stage of a synchronizer
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Stitch again
  foreach flop $old_order {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $flop]
  }
  # The ready port's path nets are kept from repair, and the chain may end
  # on its register
  set tail_net [$tail getNet]
  if {$tail_net ne $previous} {
    set kept [list $tail_net [$tail_net isDoNotTouch] $previous [$previous isDoNotTouch]]
    foreach {net flag} $kept {
      $net setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $previous
    foreach {net flag} $kept {
      $net setDoNotTouch $flag
    }
  }

  # Buffers of the old links left without loads
  set removed 0
  foreach inst [lreverse $link_buffers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [$input_net getBTermCount] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed
  }

  # Link lengths and links between clock nets, before and after
  foreach name {old new} flops [list $old_order $order] {
    set length 0
    set crossings 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set from [lindex $flops [expr {$index - 1}]]
      set to [lindex $flops $index]
      set length [expr {$length + [scan_distance [scan_location $from] [scan_location $to]]}]
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr crossings
      }
    }
    puts $scan_order_report [format "%s %s order: %d flops, links %.1f um, %d between clock nets" \
      $in_name $name [llength $flops] [expr {$length / 1000.0}] $crossings]
  }
  puts $scan_order_report "$in_name: $removed of [llength $link_buffers] link buffers removed"
}
close $scan_order_report
