# Picture of a saved layout, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wiring hides the cells, so it is left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
