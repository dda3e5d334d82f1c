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

# Supplies must reach every cell before anything is placed
check_power_grid -net VDD
check_power_grid -net VSS

# Chains and pins follow a first placement
global_placement -skip_io -density $place_density
source $flow/lib/scan_stitch.tcl
source $flow/$block_name/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_slack.rpt

# Repair
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

check_setup -verbose > $reports/check_setup.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v
