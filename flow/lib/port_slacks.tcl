# Worst setup and hold slack of every port of a routed level at SS and FF

set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set out $::env(PORT_SLACKS)

# The flow's own form times each corner in a mode of its own where the
# level asks for it (CORNER_MODES), so that the constraints see one corner
set flow_form [expr {[info exists ::env(FLOW_FORM)] && $::env(FLOW_FORM) eq "1"}]
if {$flow_form} {
  set constraints_by_corner 1
}
set corners {SS FF}
source $flow/lib/kit.tcl
read_db $build/final.odb

# Parasitics first, as for the hand-off files
read_spef $build/final.spef

# The source constraints take their reference registers from the tree, as
# in the flow's own timing. A delivered file must time alike without it.
if {$flow_form} {
  set ::clock_tree_built 1
  read_constraints
  propagate_clocks
} elseif {$::env(TREE_BUILT)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [tree_clocks]
} else {
  read_sdc $::env(SDC)
  if {[llength [info commands at_mean_arrival]]} {
    error "$::env(SDC) loaded sign-off's SDC procedures"
  }
}

set channel [open $out.tmp w]
puts $channel "port,direction,corner,setup_ps,hold_ps"
set ports [concat [lmap port [all_inputs] {list [get_full_name $port] in $port}] \
  [lmap port [all_outputs] {list [get_full_name $port] out $port}]]
foreach entry [lsort -index 0 $ports] {
  lassign $entry name direction port
  set end [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach corner_name $corners {
    if {$corner_modes} {
      set_mode $corner_name
    }
    set row [list $name $direction $corner_name]
    foreach side {max min} {
      set slacks [lmap path [find_timing_paths $end $port -path_delay $side -scenes $corner_name] {
        get_property $path slack
      }]
      if {[llength $slacks]} {
        lappend row [format %.4f [tcl::mathfunc::min {*}$slacks]]
      } else {
        lappend row none
      }
    }
    puts $channel [join $row ,]
  }
}
close $channel
file rename -force $out.tmp $out
