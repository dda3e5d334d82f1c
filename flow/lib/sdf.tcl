# SDF of a routed level at one corner

set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set corner $::env(CORNER)

source $flow/lib/kit.tcl
read_db $build/final.odb
read_spef $build/final.spef

# Constraints as the routed level is timed
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arcs that carry a constant, such as the scan_en tree's, are written with no
# delay. The shift holds scan_en high from the start, so none of them switches.
write_sdf -digits 4 -no_timestamp $::env(SDF).tmp
file rename -force $::env(SDF).tmp $::env(SDF)
