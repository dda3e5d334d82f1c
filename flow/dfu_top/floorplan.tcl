# Top floorplan: the partitions in one column from the query pins to the L2 link

place_macro -macro_name u_fe -location [list $front_end_x $front_end_y] -orientation R0
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name u_bank$bank -location [list $bank_x [lindex $bank_y $bank]] -orientation R0
}

# Keep-outs beside the bank column
# Hard blockages, and no rows under them, so that taps stay out too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach keep_out $keep_outs {
  create_blockage -region $keep_out
  lassign [lmap value $keep_out {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set west_sites [expr {($keep_x0 - [$box xMin]) / $site_width}]
    set east_start [expr {[$box xMin] + (($keep_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Response OR as a chain through the channels
# Synthesis ORs the four banks' response bits in one four-input gate a bit,
# which draws the buses of banks 1 to 3 over every bank above them. Each
# such gate is split into two-input gates in bank order, from bank 3 up to
# bank 0, so that the OR of each bank is taken in the channel above it and
# one wire a bit crosses each bank.
set or_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "OR4x1_ASAP7_75t_L"} {
    lappend or_gates $inst
  }
}
set or2_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set chained 0
foreach inst $or_gates {
  set bank_nets {}
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^u_bank([0-3])$} [[$iterm getInst] getName] -> bank]} {
        dict set bank_nets $bank $net
      }
    }
  }
  if {[dict size $bank_nets] != 4} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set carry [dict get $bank_nets 3]
  foreach bank {2 1 0} {
    set gate [odb::dbInst_create $block $or2_master response_chain_${chained}_$bank]
    [$gate findITerm A] connect $carry
    [$gate findITerm B] connect [dict get $bank_nets $bank]
    if {$bank == 0} {
      set carry $output
    } else {
      set carry [odb::dbNet_create $block response_chain_net_${chained}_$bank]
    }
    [$gate findITerm Y] connect $carry
  }
  incr chained
}
puts "response bits chained: $chained"
