# ASAP7 views for one corner, or for SS and FF together when corners is set

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
if {![info exists corner]} {
  set corner SS
}
if {![info exists corners]} {
  set corners [list $corner]
}

# A level whose constraints hold numbers that differ by corner (CORNER_MODES)
# times each corner in a mode of its own, named after the corner, in the
# stages that read them with read_constraints (constraints_by_corner)
set corner_modes [expr {[llength $corners] > 1 && [info exists constraints_by_corner]
  && [info exists ::env(CORNER_MODES)] && $::env(CORNER_MODES) eq "1"}]
set corner_libraries {}
if {[llength $corners] > 1 && !$corner_modes} {
  define_corners {*}$corners
}

set_thread_count $::env(THREADS)

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# Timing views
# The sequential file goes first for its time unit. LVT is the base and SLVT
# is allowed in repair. Of RVT only the buffers are read, because the outside
# driver in the constraints is an RVT buffer; no RVT cell is placed. The
# SRAMs have only a typical view, which serves every corner.
proc read_corner_liberty {corner_name file} {
  if {$::corner_modes} {
    read_liberty $file
    dict lappend ::corner_libraries $corner_name $file
  } elseif {[llength $::corners] > 1} {
    read_liberty -corner $corner_name $file
  } else {
    read_liberty $file
  }
}
foreach corner_name $corners {
  foreach vt {LVT SLVT} {
    read_corner_liberty $corner_name $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    read_corner_liberty $corner_name $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_corner_liberty $corner_name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_211120.lib.gz
    }
  }
  read_corner_liberty $corner_name $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_name}_nldm_220122.lib.gz
  foreach macro $::env(MACROS) {
    read_corner_liberty $corner_name $lib_dir/$macro.lib
  }
  foreach lib $::env(BLOCK_LIBS_$corner_name) {
    read_corner_liberty $corner_name $lib
  }
}

if {$corner_modes} {
  foreach corner_name $corners {
    set_mode $corner_name
    define_scene $corner_name -mode $corner_name -liberty [dict get $corner_libraries $corner_name]
  }
  set_mode [lindex $corners 0]
}

# Clocks with a tree
# The virtual L2 clock is left out, because it has no pin to propagate from
# and its latency is a source latency in any case.
proc tree_clocks {} {
  return [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : $clock} }]
}

# Constraints in every mode
# Each corner's mode reads them with constraint_corner naming the corner.
# Their numbers follow the wires only when they are read again, so a stage
# calls constraints_follow_wires after each new estimate or extraction.
proc read_constraints {} {
  if {!$::corner_modes} {
    read_sdc $::env(SDC)
    return
  }
  foreach corner_name $::corners {
    set_mode $corner_name
    set ::constraint_corner $corner_name
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [tree_clocks]
    }
  }
  unset ::constraint_corner
  set_mode [lindex $::corners 0]
}

proc propagate_clocks {} {
  if {!$::corner_modes} {
    set_propagated_clock [tree_clocks]
    return
  }
  foreach corner_name $::corners {
    set_mode $corner_name
    set_propagated_clock [tree_clocks]
  }
  set_mode [lindex $::corners 0]
}

proc constraints_follow_wires {} {
  if {$::corner_modes} {
    read_constraints
  }
}

# Cells kept out of repair
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
