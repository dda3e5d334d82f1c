# Top floorplan: the front end over two columns of two banks, the L2 link in the south strip

place_macro -macro_name u_fe -location [list $front_end_x $front_end_y] -orientation R0
foreach {bank x y orient} $bank_places {
  place_macro -macro_name u_bank$bank -location [list $x $y] -orientation $orient
}

# Keep-outs beside the bank columns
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

# Response OR as chains that cross the middle of the die once a bit
# Synthesis ORs the four banks' response bits in one four-input gate a bit.
# Each such gate becomes three two-input gates, so that each bit's wire
# crosses the gap between the columns once, in one of the two channels.
# Record bits 255:0 and the short fields, whose bank pins stand beside the
# gap and whose front-end pins stand over it, join each column's two banks
# in the channel under the front end and cross there. Record bits 511:256,
# whose front-end pins stand over the east column, join the second row's
# two banks in the middle channel, with the west column's first-row bank
# brought down to it, cross there, and meet the east column's first-row
# bank under the front end. Placement holds the gates of each channel in
# it, under their bank pins.
set or4_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "OR4x1_ASAP7_75t_L"} {
    lappend or4_gates $inst
  }
}
set or2_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]

proc chain_gate {name first second output} {
  upvar block block or2_master or2_master
  set gate [odb::dbInst_create $block $or2_master $name]
  [$gate findITerm A] connect $first
  [$gate findITerm B] connect $second
  [$gate findITerm Y] connect $output
}

# A bank pin whose first gate stands in the other channel drives about
# 150 um of M7 over a bank, where no repeater can stand, and sign-off read
# the far ends at up to 374 ps against the 320 ps slew limit. Such a bit
# gets a repeater beside its bank pin.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
proc pin_repeater {name net} {
  upvar block block repeater_master repeater_master
  set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
  set output [odb::dbNet_create $block ${name}_repeater_net]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  return $output
}

set chained 0
set crossing [dict create front_end_channel 0 middle_channel 0]
foreach inst $or4_gates {
  set bank_nets {}
  set port ""
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^u_bank([0-3])$} [[$iterm getInst] getName] -> bank]} {
        dict set bank_nets $bank $net
        set port [[$iterm getMTerm] getName]
      }
    }
  }
  if {[dict size $bank_nets] != 4} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set name response_chain_$chained
  lassign [lmap bank {0 1 2 3} {dict get $bank_nets $bank}] north_west north_east south_west south_east
  set high_record [expr {[regexp {^rsp_record\[(\d+)\]$} $port -> bit] && $bit >= 256}]
  if {!$high_record} {
    set west [odb::dbNet_create $block ${name}_west_net]
    set east [odb::dbNet_create $block ${name}_east_net]
    chain_gate ${name}_west $north_west [pin_repeater ${name}_south_west $south_west] $west
    chain_gate ${name}_east $north_east [pin_repeater ${name}_south_east $south_east] $east
    chain_gate ${name}_cross $west $east $output
    dict incr crossing front_end_channel
  } else {
    set far [odb::dbNet_create $block ${name}_far_net]
    set near [odb::dbNet_create $block ${name}_near_net]
    chain_gate ${name}_far [pin_repeater ${name}_north_west $north_west] $south_west $far
    chain_gate ${name}_near $far $south_east $near
    chain_gate ${name}_cross $near $north_east $output
    dict incr crossing middle_channel
  }
  incr chained
}
puts "response bits chained: $chained, crossing under the front end [dict get $crossing front_end_channel],\
  in the middle channel [dict get $crossing middle_channel]"

# Column buffers
# Every fill bit and every request field shared by the banks is a net with a
# pin on each of the four banks. Left as one net, its tree may join the two
# columns in the middle channel or under the front end, which the response
# chains fill. Each such net gets one buffer a column, held in the south
# strip for the fill bus and under the front end for requests, so that it
# crosses the gap there and runs over the banks straight to their pins.
set column_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered [dict create fill 0 request 0]
foreach net [$block getNets] {
  set columns [dict create west {} east {}]
  set kind ""
  foreach iterm [$net getITerms] {
    if {[regexp {^u_bank([0-3])$} [[$iterm getInst] getName] -> bank] && [$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {[string match fill_data* $pin]} {
        set kind fill
      } elseif {[regexp {^req_(op|set|tag|mask|slot)} $pin]} {
        set kind request
      } else {
        continue
      }
      dict lappend columns [expr {$bank % 2 ? "east" : "west"}] $iterm
    }
  }
  if {$kind eq "" || [llength [dict get $columns west]] != 2 || [llength [dict get $columns east]] != 2} {
    continue
  }
  set index [dict get $buffered $kind]
  foreach side {west east} {
    set buffer [odb::dbInst_create $block $column_master column_${kind}_${index}_$side]
    set column_net [odb::dbNet_create $block column_${kind}_net_${index}_$side]
    foreach iterm [dict get $columns $side] {
      $iterm disconnect
      $iterm connect $column_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $column_net
  }
  dict incr buffered $kind
}
puts "column buffers: [dict get $buffered fill] fill bits, [dict get $buffered request] request wires"

# Revision straps
# The tie pairs of the ID's revision byte stand side by side in one row at
# the east end of the APB block, beside the read registers, high cell then
# low cell for bits 0 to 7, above the south pin strip so that they stand
# clear of the L2 and APB port buffers. They are fixed and dont_touch from here on, so
# that no repair merges, copies or removes them, and the next metal-only
# change finds every pair where this release left it.
source $flow/lib/rows.tcl
set strap_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> index side]} {
    lappend strap_cells [list $index [expr {$side eq "high" ? 0 : 1}] $inst]
  }
}
if {[llength $strap_cells] != 16} {
  error "revision straps: [llength $strap_cells] tie cells, expected 16"
}
set strap_cells [lsort -integer -index 0 [lsort -integer -index 1 $strap_cells]]
set strap_width 0
foreach entry $strap_cells {
  incr strap_width [[[lindex $entry 2] getMaster] getWidth]
}
lassign [snap_to_row [expr {$die_width - 16.0}] [expr {$pin_strip + 2.7}] [expr {double($strap_width) / $dbu}]] strap_x strap_y strap_orient
set strap_x [expr {round($strap_x * $dbu)}]
foreach entry $strap_cells {
  set inst [lindex $entry 2]
  $inst setOrient $strap_orient
  $inst setLocation $strap_x [expr {round($strap_y * $dbu)}]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr strap_x [[$inst getMaster] getWidth]
}
puts "revision straps: [llength $strap_cells] tie cells fixed at ([expr {double($strap_x - $strap_width) / $dbu}], $strap_y)"
