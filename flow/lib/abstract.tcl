# Abstract of a routed partition for one corner: Liberty, and LEF from the slow session

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set corner $::env(CORNER)

source $flow/lib/kit.tcl
read_db $build/final.odb

# The constraints leave out their input drivers when timing_views is set,
# because the model would add the clock driver's delay to every arc.
set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set suffix [string tolower $corner]
write_timing_model -library_name ${block_name}_$suffix $build/${block_name}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$block_name.lef
}
