# Placement stage: timing-driven global placement, repair, legalisation

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

source $flow/lib/kit.tcl
read_db $build/floorplan.odb
source $flow/$block_name/setup.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform's clock wire is an average of thin layers; the tree will run on M5
set_wire_rc -clock -layer M5
# A level whose long wires run on the upper layers estimates its signal wires there
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}

# Wires over hardened blocks
if {[llength $::env(BLOCK_LEFS)]} {
  source $::env(LAYOUT_HOOKS)/block_wires.tcl
}

# Supplies must reach every cell before anything is placed
check_power_grid -net VDD
check_power_grid -net VSS

# Chains and pins follow a first placement
global_placement -skip_io -density $place_density
source $flow/lib/scan_stitch.tcl
# Pin groups live in the database from the floorplan; only the regions are given again
set repeat_pin_placement 1
source $flow/$block_name/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

# Port buffers
# Every port that switches gets a buffer of its own, so that no port drives
# or is driven by logic straight from the pin
buffer_ports -inputs -outputs
set held_cells {}
if {[info exists direct_outputs]} {
  source $flow/lib/direct_outputs.tcl
}
source $flow/lib/rows.tcl
source $flow/lib/port_buffers.tcl

# Registers of named modules are moved into their regions and held there
# while the gates are placed and repaired around them. Their gates carry no
# module name in the flat netlist, so only the registers are placed by hand
# and the gates follow them by their wires. The registers keep their order
# from the first placement, across and up the die, and are spread evenly
# over the region.
proc spread_in_region {members box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set count [llength $members]
  foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
    set order [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] $axis]}]]
    set rank 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set size [expr {$axis ? [[$inst getMaster] getHeight] : [[$inst getMaster] getWidth]}]
      set place [expr {$low + ($high - $low - $size) * $rank / max(1, $count - 1)}]
      set location [$inst getLocation]
      lset location $axis $place
      $inst setLocation {*}$location
      incr rank
    }
  }
}

if {[info exists module_regions]} {
  foreach {region_name box patterns} $module_regions {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isFixed] || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          break
        }
      }
    }
    spread_in_region $members $box
    lappend held_cells {*}$members
    puts "region $region_name: [llength $members] registers"
  }
}

# Cells that a level places itself before global placement
if {[file exists $flow/$block_name/held_cells.tcl]} {
  source $flow/$block_name/held_cells.tcl
}
if {[llength $held_cells]} {
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus FIRM
  }
}

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_slack.rpt

# Spare cells among the placed registers, legalised with the repair below
source $flow/lib/spares.tcl

# Partial blockages only steer global placement. The legaliser would count
# the fixed taps under them as faults, so they go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# Over hardened blocks there are no rows, so repair buffers that fall there
# are moved to the nearest rows, far from their wires. A second round
# repairs the legalised wires.
if {[llength $::env(BLOCK_LEFS)]} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 10
  detailed_placement
}
optimize_mirroring
check_placement -verbose
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# Reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

check_setup -verbose > $reports/check_setup.rpt
source $flow/lib/bounded_endpoints.tcl
report_bounded_endpoints $reports/check_setup.rpt $reports/bounded_endpoints.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v
