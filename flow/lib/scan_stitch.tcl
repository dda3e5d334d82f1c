# Scan chains stitched by location

# Flops are taken in a serpentine over bands of rows, so each link is short,
# and the sequence is cut into as many equal chains as there are scan_in
# bits. A chain starts at scan_in[k] and ends on scan_out[k], which the RTL
# ties low: the tie is taken off the port. SDFH has only QN, so the data
# inverts at every link, which the shift tests must expect.
set block [ord::get_db_block]
set band_height 5.4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    set band [expr {int([lindex $location 1] / ($band_height * 1000))}]
    set x [lindex $location 0]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $band $x $inst]
  }
}
# lsort is stable, so the band sort keeps the order along each band
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chain_count
  }
}
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_suffix [expr {$chain_count > 1 ? "\[$chain\]" : ""}]
  set scan_in [$block findBTerm scan_in$port_suffix]
  set scan_out [$block findBTerm scan_out$port_suffix]
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Take the port off its tie
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flops"
}
