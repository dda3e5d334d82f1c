# Final stage: extracted parasitics, timing at SS and FF, netlist and SPEF

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set corners {SS FF}
set constraints_by_corner 1
source $flow/lib/kit.tcl
source $flow/lib/clock_report.tcl
read_db $build/eco.odb
source $flow/$block_name/setup.tcl
source $flow/$block_name/clock.tcl

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

set ::clock_tree_built 1
read_constraints
propagate_clocks
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
constraints_follow_wires

report_stage final
check_setup -verbose > $reports/final_check_setup.rpt
