# One delivered level in OpenSTA at one corner, with the constraints of one file

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set sdc $::env(DELIVERED_SDC)

# Kit Liberty of one corner, as the layout sessions read it
# The SRAMs have one typical view, which serves every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Partitions as their delivered models
foreach part $::env(PARTITIONS) {
  read_liberty $handoff/$part/${part}_[string tolower $corner].lib
}

read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_rc0.spef
read_sdc $sdc
