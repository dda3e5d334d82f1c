# Worst paths of the ports that the OpenSTA comparison names for one session

set report $::env(PATH_REPORT)

# Ports of this session in the comparison's summary
proc listed_paths {summary level mode kind corner} {
  set channel [open $summary]
  set rows [lrange [split [read -nonewline $channel] \n] 1 end]
  close $channel
  set found {}
  foreach row $rows {
    lassign [split $row ,] row_level row_mode row_kind row_corner cause count largest port side
    if {$row_level eq $level && $row_mode eq $mode && $row_kind eq $kind && $row_corner eq $corner} {
      lappend found [list $port $side $cause]
    }
  }
  return $found
}
set listed [listed_paths $::env(PATH_LIST) $::env(LEVEL) $::env(MODE) $::env(KIND) $::env(CORNER)]

set channel [open $report.tmp w]
if {[llength $listed]} {
  source [file join [file dirname [info script]] handoff_sta_read.tcl]
  foreach entry $listed {
    lassign $entry port side cause
    set end [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    puts $channel "== $port $side, $cause"
    sta::redirect_string_begin
    report_checks $end [get_ports $port] -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 3
    puts $channel [sta::redirect_string_end]
  }
}
close $channel
file rename -force $report.tmp $report
