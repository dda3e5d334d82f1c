# Clock tree stage: register tree on M5, SRAM clocks ahead of the registers, repair at SS and FF

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set corners {SS FF}
set constraints_by_corner 1
source $flow/lib/kit.tcl
source $flow/lib/clock_report.tcl
read_db $build/place.odb
source $flow/$block_name/setup.tcl
source $flow/$block_name/clock.tcl
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
# A level whose long wires run on the upper layers estimates its signal wires there
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
estimate_parasitics -placement

# Clock gate cell
# The RTL instantiates the kit's smallest gate. A level may name a stronger
# one of the same function, which is swapped in here, because repair keeps
# ICG* among its dont_use cells and never sizes the gates itself. The wider
# cells are legalized before the tree is built.
if {[info exists clock_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM clock lead
# The SRAM clock pins are asked to come ahead of the registers, which covers
# most of their 50 ps input hold. The tree builder makes this lead part of
# the tree and removes the latency again, so the pins are timed propagated.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $sram_pins]} {
  set_clock_latency [expr {-$sram_clock_lead}] [get_pins $sram_pins]
}

# Register lead
# A level may ask the registers of some modules to come ahead of the rest,
# in the same way, as pairs of an instance pattern and a lead in ps.
if {[info exists clock_lead_registers]} {
  foreach {pattern lead} $clock_lead_registers {
    set lead_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]
          && [$inst findITerm CLK] ne "NULL"} {
        lappend lead_pins "[$inst getName]/CLK"
      }
    }
    set_clock_latency [expr {-$lead}] [get_pins $lead_pins]
    puts "clock lead of $lead ps on [llength $lead_pins] registers $pattern"
  }
}

# Registers on a branch of their own stay off the tree
if {[info exists early_branch_registers]} {
  foreach name $early_branch_registers {
    [[[ord::get_db_block] findInst $name] findITerm CLK] disconnect
  }
}

# Register tree
source $::env(LAYOUT_HOOKS)/clock_tree.tcl
report_cts -out_file $reports/cts_tree.rpt

# Early branch
if {[info exists early_branch_registers]} {
  source $flow/lib/rows.tcl
  source $flow/lib/early_branch.tcl
}

propagate_clocks
estimate_parasitics -placement

# Balance against the partitions' insertion
if {[info exists clock_balance_pins]} {
  set clock_balance_stage cts
  source $flow/lib/rows.tcl
  source $flow/lib/clock_balance.tcl
}
report_insertion $reports/cts_insertion_tree.rpt

# Scan chains in tree order
if {[info exists scan_order_chains]} {
  source $flow/lib/scan_order.tcl
}

# Repair against budgets that follow the tree
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  source $flow/lib/hold_repair.tcl
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
write_def $build/cts.def
