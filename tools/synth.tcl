# Synthesis of one level at the slow corner (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# Libraries
# The sequential LVT file goes first because it sets the time unit (ps). The
# macros' files are in ns and must come last. RVT buffers are read only for
# the outside driver that the constraints name.
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz
  }
  foreach group {SIMPLE AO OA} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(SYNTH_BOX_LIBS) {
  read_liberty $lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells left out
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which swaps to SDFH
# after the floorplan. Scan flops and clock gates come only from the RTL.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers
# signoff pairs registers with the RTL by name, so none may be merged,
# dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes $::env(SYNTH_BLACKBOXES)
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
write_netlist $out/synth.v
stat > $out/synth_stat.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
