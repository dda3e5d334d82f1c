# Response chain gates and column buffers, held in their channel under the bank pins they serve

# A gate that takes a bank's pin stands at that pin's x, in the channel of
# the pin's bank row: the far and near gates of bits 255:0 in the middle
# channel, the column gates of bits 511:256 and the last gate of bits 255:0
# under the front end. The gate that joins two columns under the front end
# is left to placement.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel_y [dict create \
  middle [expr {$middle_channel_y0 + $middle_channel / 2}] \
  front_end [expr {$front_end_channel_y0 + $front_end_channel / 2}]]
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^response_chain_\d+_(far|near|west|east|cross)$} [$inst getName] -> stage]} {
    continue
  }
  set pin_x {}
  foreach pin {A B} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[string match u_bank* [[$iterm getInst] getName]]} {
        lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $pin_x]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set channel [expr {$stage in {far near} ? "middle" : "front_end"}]
  place_at_site $inst $x [dict get $channel_y $channel] PLACED
  lappend held_gates $inst
}
lappend held_cells {*}$held_gates
puts "response chain gates held: [llength $held_gates]"

# Column buffers of the fill bus in the south strip, of the requests under
# the front end, each at the x of its column's pins
set held_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^column_(fill|request)_\d+_(west|east)$} [$inst getName] -> kind]} {
    continue
  }
  set pin_x {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match u_bank* [[$iterm getInst] getName]]} {
      lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set y [expr {$kind eq "fill" ? $south_strip - 2.0 : [dict get $channel_y front_end]}]
  place_at_site $inst $x $y PLACED
  lappend held_buffers $inst
}
lappend held_cells {*}$held_buffers
puts "column buffers held: [llength $held_buffers]"

# Response station registers under their front-end pins
# The register drives its pin through the inverter after QN and any buffer.
proc front_end_pin_x {net depth} {
  upvar dbu dbu
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_fe"} {
      return [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set x [front_end_pin_x [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$x ne ""} {
        return $x
      }
    }
  }
  return ""
}

set held_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_rsp_station.rsp_record*} [$inst getName]]} {
    continue
  }
  set x [front_end_pin_x [[$inst findITerm QN] getNet] 3]
  if {$x ne ""} {
    place_at_site $inst $x [dict get $channel_y front_end] PLACED
    lappend held_registers $inst
  }
}
lappend held_cells {*}$held_registers
puts "response station registers held: [llength $held_registers]"

# Repeaters beside the bank pins of the long response wires, in the channel
# that the pin faces
set held_repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match response_chain_*_repeater [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[regexp {^u_bank([0-3])$} [[$iterm getInst] getName] -> bank]} {
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
      set channel [expr {$bank >= 2 ? "middle" : "front_end"}]
      place_at_site $inst $x [dict get $channel_y $channel] PLACED
      lappend held_repeaters $inst
    }
  }
}
lappend held_cells {*}$held_repeaters
puts "response pin repeaters held: [llength $held_repeaters]"
