# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)

source $flow/lib/kit.tcl
read_verilog $build/synth.v
link_design $block_name
source $flow/$block_name/setup.tcl
read_sdc $::env(SDC)

# Outline
# Rows start one row inside the die at the north and south edges. With rows
# on the die edge, the supply rails of the outer rows and the straps that
# end on them lay half outside the die.
set row_inset 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Macros and pins
source $flow/$block_name/floorplan.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source $flow/$block_name/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
source $flow/$block_name/pdn.tcl

# Scan flops
source $flow/lib/scan_swap.tcl

# Registers that a level places itself, with their cell
if {[info exists fixed_registers]} {
  source $flow/lib/rows.tcl
  foreach {name master x y} $fixed_registers {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    place_at_site $inst $x $y FIRM
  }
}

global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
