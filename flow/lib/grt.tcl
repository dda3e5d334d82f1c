# Global routing stage: routes, repair on routed wires at SS and FF, routes again

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set corners {SS FF}
set constraints_by_corner 1
source $flow/lib/kit.tcl
source $flow/lib/clock_report.tcl
read_db $build/cts.odb
source $flow/$block_name/setup.tcl
source $flow/$block_name/clock.tcl
source $flow/$block_name/route.tcl
set design_repair_options {}
if {[info exists design_slew_margin]} {
  set design_repair_options [list -slew_margin $design_slew_margin]
}
set hold_margin $routed_hold_margin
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

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
constraints_follow_wires
report_stage grt_before_repair

# Repair on routed wires, with the routes of changed nets redone
global_route -start_incremental
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin $setup_margin
source $flow/lib/hold_repair.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

estimate_parasitics -global_routing
constraints_follow_wires
report_stage grt

write_db $build/grt.odb
write_def $build/grt.def
