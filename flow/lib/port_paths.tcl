# Worst paths of the ports that the OpenSTA comparison names, in the flow's timer on the routed level

set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set report $::env(PATH_REPORT)

# Ports of this level, mode, file and corner in the comparison's summary
set channel [open $::env(PATH_LIST)]
set rows [lrange [split [read -nonewline $channel] \n] 1 end]
close $channel
set listed {}
foreach row $rows {
  lassign [split $row ,] level mode kind corner_name cause count largest port side
  if {$level eq $::env(BLOCK) && $mode eq $::env(MODE) && $kind eq $::env(KIND) && $corner_name eq $::env(CORNER)} {
    lappend listed [list $port $side $cause]
  }
}

set channel [open $report.tmp w]
if {[llength $listed]} {
  set corners {SS FF}
  source $flow/lib/kit.tcl
  read_db $build/final.odb
  read_spef $build/final.spef
  read_sdc $::env(SDC)
  foreach entry $listed {
    lassign $entry port side cause
    set end [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    puts $channel "== $port $side, $cause"
    with_output_to_variable text [list report_checks $end [get_ports $port] \
      -path_delay [expr {$side eq "setup" ? "max" : "min"}] -scenes $::env(CORNER) \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 3]
    puts $channel $text
  }
}
close $channel
file rename -force $report.tmp $report
