# Bounds of the endpoints that check_setup lists as unconstrained

# check_setup takes an endpoint as constrained only when a clocked arrival
# reaches it, yet a path from a port without an input delay is still timed
# against its set_max_delay. Each listed endpoint is looked up in the timer
# and written as bounded, with the exception's worst path, or as unbounded.
proc report_bounded_endpoints {setup_report bounds_report} {
  set endpoints {}
  set listing 0
  set stream [open $setup_report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {unconstrained endpoints?\.$} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    } else {
      set listing 0
    }
  }
  close $stream

  set out [open $bounds_report w]
  puts $out "endpoints [llength $endpoints]"
  foreach name $endpoints {
    if {[string first / $name] >= 0} {
      set objects [get_pins -quiet $name]
    } else {
      set objects [get_ports -quiet $name]
    }
    if {[llength $objects] != 1} {
      puts $out "unbounded $name not-found"
      continue
    }

    # An endpoint with an unconstrained path end stays unbounded
    set bound ""
    set open_end 0
    foreach path_end [find_timing_paths -to $objects -path_delay max -unconstrained \
                        -group_path_count 10 -endpoint_path_count 10] {
      if {[$path_end is_unconstrained]} {
        set open_end 1
      } elseif {[$path_end is_path_delay] && $bound eq ""} {
        set start [get_full_name [get_property $path_end startpoint]]
        set bound "$start [format %.2f [get_property $path_end slack]]"
      }
    }
    if {$bound ne "" && !$open_end} {
      puts $out "bounded $name $bound"
    } else {
      puts $out "unbounded $name"
    }
  }
  close $out
}
