# Scan chains stitched by location

# Flops are taken in a serpentine over bands of rows, so each link is short.
# A level's settings may list its chains as {scan_in scan_out clock}: each
# chain then takes the flops of its clock. Otherwise the flops are cut into
# as many equal chains as there are scan_in bits. A chain ends on a
# scan_out port, which the RTL ties low, so the tie is taken off the port.
# SDFH has only QN, so the data inverts at every link, which the shift tests
# must expect.
set block [ord::get_db_block]
set band_height 5.4

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return $net
}

if {![info exists scan_chains]} {
  set scan_chains {}
  set bits 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr bits
    }
  }
  for {set chain 0} {$chain < $bits} {incr chain} {
    set suffix [expr {$bits > 1 ? "\[$chain\]" : ""}]
    lappend scan_chains [list scan_in$suffix scan_out$suffix {}]
  }
}

# Flops of each chain, in serpentine order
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

set members {}
set unclocked [llength [lsearch -all -index 2 $scan_chains {}]]
if {$unclocked == [llength $scan_chains]} {
  set length [expr {int(ceil([llength $flops] / double([llength $scan_chains])))}]
  for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
    lappend members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
} else {
  set by_clock {}
  foreach flop $flops {
    dict lappend by_clock [clock_source [lindex $flop 2]] $flop
  }
  foreach chain $scan_chains {
    set clock [lindex $chain 2]
    lappend members [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    dict unset by_clock $clock
  }
  if {[dict size $by_clock] > 0} {
    error "scan flops on clocks without a chain: [dict keys $by_clock]"
  }
}

# Stitch
foreach chain $scan_chains chain_flops $members {
  lassign $chain in_name out_name
  set scan_in [$block findBTerm $in_name]
  set scan_out [$block findBTerm $out_name]

  # A chain must not end on the first stage of a synchronizer
  if {[string match *stage1_q* [[lindex $chain_flops end 2] getName]]} {
    set chain_flops [linsert [lrange $chain_flops 0 end-1] end-1 [lindex $chain_flops end]]
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $scan_in connect $previous
  }
  foreach flop $chain_flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Take the port off its tie
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan chain $in_name to $out_name: [llength $chain_flops] flops"
}
