# Outputs driven straight from their register: register, inverter and port buffer

# Every other load on the nets of that path moves behind a buffer of its
# own, and the path nets are kept from repair, so that no buffer for a far
# load stands in series with the port. The path's cells and those buffers
# stand beside the register and are held there through placement.
set block [ord::get_db_block]
set side_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach port $direct_outputs {
  set path_nets {}
  set path_cells {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    lappend path_nets [$net getName]
    set driver ""
    set side_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    lappend path_cells $inst

    # SLVT on the path, as the port's budget assumes
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL slvt_name]} {
      $inst swapMaster [[ord::get_db] findMaster $slvt_name]
    }
    set input_net [[$inst findITerm A] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend side_loads $iterm
      }
    }
    if {[llength $side_loads]} {
      set buffer [odb::dbInst_create $block $side_buffer direct_output_side_$index]
      set side_net [odb::dbNet_create $block direct_output_side_net_$index]
      foreach iterm $side_loads {
        $iterm disconnect
        $iterm connect $side_net
      }
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $side_net
      lappend path_cells $buffer
      incr index
    }
    set net $input_net
  }
  set register_location [$inst getLocation]
  foreach cell $path_cells {
    $cell setLocation {*}$register_location
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach cell $path_cells {
    $cell setPlacementStatus FIRM
  }
  lappend held_cells {*}$path_cells
  set_dont_touch [get_nets $path_nets]
  puts "$port: [llength $path_nets] nets kept from repair"
}
