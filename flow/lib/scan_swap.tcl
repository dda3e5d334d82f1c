# Scan flops in place of plain ones

# Every DFFHQNxN becomes SDFHxN of the same threshold: same footprint class,
# same QN output, so the netlist's sense is unchanged. Scan inputs stay open
# until the chains are stitched by location after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  $inst setOrient $orient
  foreach pin {D CLK QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops swapped in: $swapped"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
