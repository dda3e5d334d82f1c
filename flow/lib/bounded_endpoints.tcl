# Bounds of the endpoints that check_setup lists as unconstrained

# check_setup takes an endpoint as constrained only when a clocked arrival
# reaches it, yet a path from a port without an input delay is still timed
# against its set_max_delay. Each listed endpoint is looked up in the timer
# and written as bounded, with the exception's worst path, or as unbounded,
# with the untimed start where there is one.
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

    set bound ""
    foreach path_end [find_timing_paths -to $objects -path_delay max \
                        -group_path_count 10 -endpoint_path_count 10] {
      if {[$path_end is_path_delay]} {
        set start [get_full_name [get_property $path_end startpoint]]
        set bound "$start [format %.2f [get_property $path_end slack]]"
        break
      }
    }
    if {$bound eq ""} {
      puts $out "unbounded $name"
      continue
    }

    # The timer gives no unconstrained path end at an endpoint that has a
    # bounded one, so each start in the fan-in is asked on its own. A start
    # that the constraints leave out (false path, constant) gives no end.
    set open_start ""
    foreach start_pin [get_fanin -to $objects -startpoints_only] {
      foreach path_end [find_timing_paths -from $start_pin -to $objects -path_delay max -unconstrained \
                          -group_path_count 10 -endpoint_path_count 10] {
        if {[$path_end is_unconstrained]} {
          set open_start [get_full_name $start_pin]
        }
      }
      if {$open_start ne ""} {
        break
      }
    }
    if {$open_start eq ""} {
      puts $out "bounded $name $bound"
    } else {
      puts $out "unbounded $name $open_start"
    }
  }
  close $out
}
