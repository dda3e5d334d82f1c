# Timing model of a routed partition written with its input drivers in place, for the model check's rejection case

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set corner $::env(CORNER)

source $flow/lib/kit.tcl
read_db $build/final.odb

# timing_views is left unset, so the constraints keep set_driving_cell and
# the model takes in the clock driver's delay
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set suffix [string tolower $corner]
write_timing_model -library_name ${block_name}_$suffix $::env(MODEL_OUT)
