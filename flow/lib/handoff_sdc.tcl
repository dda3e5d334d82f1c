# Hand-off constraints of one routed level and mode, with sign-off's references written in

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set mode $::env(MODE)
set source_sdc $::env(SDC)
set delivered $::env(HANDOFF_SDC)
set record $::env(HANDOFF_RECORD)
set corner_blocks $::env(HANDOFF_CORNER_BLOCKS)
set constraints [file tail [file dirname $source_sdc]]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Mode file with common.sdc in place of the line that sources it
set lines {}
foreach line [read_lines $source_sdc] {
  if {[regexp {^\s*source\s.*common\.sdc} $line]} {
    lappend lines {*}[read_lines [file join [file dirname $source_sdc] common.sdc]]
  } else {
    lappend lines $line
  }
}

# Variables that take at_mean_arrival's answer, each traced as the SDC sets it
set signoff_line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}
set reference_line {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set references {}
foreach line $lines {
  if {[regexp $reference_line $line -> indent name clock]} {
    if {[dict exists $references $name]} {
      error "$name takes at_mean_arrival twice in the $mode constraints of $constraints"
    }
    dict set references $name $clock
  }
}
if {![dict size $references]} {
  error "no at_mean_arrival in the $mode constraints of $constraints"
}

# Variables that copy one of them, such as the L2 link's before the tree
set alias_line {^(\s*)set\s+(\w+)\s+\$(\w+)\s*$}
set aliases {}
foreach line $lines {
  if {[regexp $alias_line $line -> indent name original] && [dict exists $references $original]} {
    if {[dict exists $references $name] || [dict exists $aliases $name]} {
      error "$name is set twice from at_mean_arrival in the $mode constraints of $constraints"
    }
    dict set aliases $name $original
  }
}
array set answers {}
proc keep_answer {name args} {
  lappend ::answers($name) [set ::$name]
}
dict for {name clock} $references {
  trace add variable ::$name write [list keep_answer $name]
}

# Parasitics go in ahead of the constraints, as sign-off reads them. The
# final stage reads them the other way round, and there at_mean_arrival picks
# other registers, which moved port slacks by up to 23 ps.
set corners {SS FF}
source $flow/lib/kit.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $source_sdc

# Pin names of the answers
# at_mean_arrival answers with a pin object. Its name must find that pin again,
# or the delivered file would count from some other pin or from none.
set values {}
set midpoints {}
set channel [open $record.tmp w]
puts $channel "variable,clock,reference_pin,[join [lmap corner_name $corners {string cat arrival_$corner_name\_ps}] ,]"
dict for {name clock} $references {
  if {![info exists answers($name)] || [llength $answers($name)] != 1} {
    set count [expr {[info exists answers($name)] ? [llength $answers($name)] : 0}]
    error "$name was set $count times while the $mode constraints of $constraints were read"
  }
  set answer [lindex $answers($name) 0]
  if {[llength $answer] != 4 || [lindex $answer 0] ne "-clock" || [lindex $answer 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock answered '$answer' on the routed $block_name, without a reference pin"
  }
  set pin [lindex $answer 3]
  set pin_name [get_full_name $pin]
  set found [get_pins -quiet $pin_name]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
    error "the reference pin name $pin_name does not find that one pin"
  }
  dict set values $name [list -clock [lindex $answer 1] -reference_pin $pin_name]

  set row [list $name [lindex $answer 1] $pin_name]
  foreach corner_name $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner_name -digits 3 $pin]
    if {![regexp "\\([lindex $answer 1] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin_name at $corner_name"
    }
    lappend row [format %.3f [expr {($early + $late) / 2.0}]]
  }
  puts $channel [join $row ,]
  dict set midpoints $name [lrange $row 3 end]
}
dict for {name original} $aliases {
  dict set values $name [dict get $values $original]
  puts $channel [join [list $name {*}[lrange [dict get $values $name] 1 1] [lindex [dict get $values $name] 3] \
    {*}[dict get $midpoints $original]] ,]
}
close $channel

# One-corner blocks
# A block inside a clock_tree_built branch that runs only with one corner
# (the L2 link's virtual clock at the registers' mean arrival) has no form
# that serves both corners. This file keeps the reference register there,
# as a session of both corners does, and the block goes to the corner files
# with its numbers taken at each corner.
set corner_head {^(\s*)if \{\[info exists ::constraint_corner\] \|\| \[llength \[sta::scenes\]\] == 1\} \{\s*$}
set signoff_words {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|constraint_corner|sta::}
proc corner_block {body number} {
  global mode constraints corners references aliases signoff_words
  set corner_variable ""
  set variable ""
  set resolved [dict create {*}[join [lmap corner_name $corners { list $corner_name {} }]]]
  set latency {}
  foreach line $body {
    set line [string trim $line]
    if {[regexp {^set\s+(\w+)\s+\[expr\s.*::constraint_corner} $line -> name]} {
      set corner_variable $name
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\{-clock\s+(\w+)\}$} $line -> name clock]} {
      if {![dict exists $references $name] && ![dict exists $aliases $name]} {
        error "the one-corner block at line $number of the $mode constraints of $constraints sets $name, which counts from no reference"
      }
      set variable $name
      set virtual $clock
    }
    while {[regexp {\[get_property \[get_clocks (\w+)\] period\]} $line match clock]} {
      set line [string map [list $match [format %g [get_property [get_clocks $clock] period]]] $line]
    }
    foreach corner_name $corners {
      set text $line
      if {[regexp {\[mean_clock_arrival\s+(\w+)(?:\s+\$(\w+))?\]} $text match clock named]} {
        if {$named ne $corner_variable} {
          error "line $number of the $mode constraints of $constraints takes a mean arrival at no known corner: $line"
        }
        set value [format %.4f [mean_clock_arrival $clock $corner_name]]
        set text [string map [list $match $value] $text]
        dict set latency $corner_name $value
      }
      if {[regexp $signoff_words $text]} {
        error "a one-corner line of the $mode constraints of $constraints can't be resolved: $line"
      }
      dict lappend resolved $corner_name $text
    }
  }
  if {$variable eq "" || [dict size $latency] != [llength $corners]} {
    error "the one-corner block at line $number of the $mode constraints of $constraints rebinds no reference to a clock with a mean latency"
  }
  return [dict create variable $variable clock $virtual latency $latency lines $resolved]
}

# Delivered file
# The clock_tree_built branches are the routed case, so only their bodies
# are kept. Any other mention of sign-off's procedures or of that flag stops
# the run, inside those branches too.
set text [list "# $block_name, $mode mode, generated by flow/lib/handoff_sdc.tcl from constraints/$constraints on the routed layout"]
set branch_open 0
set block_open 0
set blocks {}
set number 0
foreach line $lines {
  incr number
  if {$block_open} {
    if {[regexp [string cat ^ $block_indent {\}\s*$}] $line]} {
      set block_open 0
      set block [corner_block $block_lines $block_start]
      lappend blocks $block
      set variable [dict get $block variable]
      set clock [dict get $block clock]
      lappend text \
        "${branch_indent}# Timed at one corner, the ports of $variable count from the virtual clock $clock" \
        "${branch_indent}# at the registers' mean arrival there, as in the files of each corner. With both" \
        "${branch_indent}# corners in one session they keep the reference register. An input then launches" \
        "${branch_indent}# at that register's early arrival for hold and its late one for setup, which is" \
        "${branch_indent}# more pessimistic than the mean. An output can come out a few ps better, because" \
        "${branch_indent}# the timer credits the clock path that its register shares with the reference."
    } elseif {[regexp [string cat ^ $block_indent {\}}] $line]} {
      error "line $number of the $mode constraints of $constraints has a one-corner block with an else"
    } else {
      lappend block_lines $line
    }
  } elseif {$branch_open} {
    if {[regexp $corner_head $line -> block_indent]} {
      set block_open 1
      set block_start $number
      set block_lines {}
    } elseif {[regexp [string cat ^ $branch_indent {\}\s*$}] $line]} {
      set branch_open 0
    } elseif {[regexp [string cat ^ $branch_indent {\}}] $line]} {
      error "line $number of the $mode constraints of $constraints has a clock_tree_built branch with an else"
    } elseif {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|constraint_corner} $line]} {
      error "line $number of the $mode constraints of $constraints can't be resolved for both corners: $line"
    } else {
      lappend text [regsub "^$branch_indent    " $line $branch_indent]
    }
  } elseif {[regexp {^(\s*)if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$} $line -> branch_indent]} {
    set branch_open 1
  } elseif {[regexp $signoff_line $line]} {
    lappend text "# Routed clocks and port references" "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp $reference_line $line -> indent name clock]} {
    lappend text "${indent}set $name [list [dict get $values $name]]"
  } elseif {[regexp $alias_line $line -> indent name original] && [dict exists $aliases $name]} {
    lappend text "${indent}set $name [list [dict get $values $name]]"
  } elseif {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\s} $line]} {
    error "line $number of the $mode constraints of $constraints can't be resolved: $line"
  } else {
    lappend text $line
  }
}
if {$branch_open} {
  error "a clock_tree_built branch of the $mode constraints of $constraints does not close"
}
set channel [open $delivered.tmp w]
puts $channel [join $text \n]
close $channel
set channel [open $corner_blocks.tmp w]
puts $channel $blocks
close $channel
file rename -force $corner_blocks.tmp $corner_blocks
file rename -force $record.tmp $record
file rename -force $delivered.tmp $delivered
