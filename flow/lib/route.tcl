# Detailed routing stage: routes, antennas, fillers

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set corners {SS FF}
set constraints_by_corner 1
source $flow/lib/kit.tcl
read_db $build/grt.odb
source $flow/$block_name/setup.tcl
source $flow/$block_name/route.tcl
set ::clock_tree_built 1
read_constraints
propagate_clocks
source $platform/setRC.tcl

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Antennas
# The kit's technology file states no antenna rules, so this is expected to
# find nothing; it runs so that a changed kit would show it.
check_antennas -report_file $reports/route_antenna.rpt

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

write_db $build/route.odb
write_def $build/route.def
