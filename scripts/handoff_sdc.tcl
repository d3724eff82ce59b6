# Stand-alone constraints

lassign $argv source_file arrival_file output_file mode corner

# Reference register of each clock, with its early and late arrival
set arrivals [dict create]
set file [open $arrival_file]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [llength $line] != 5} {
    continue
  }
  lassign $line clock pin early late mean
  dict set arrivals $clock [dict create pin $pin early $early late $late]
}
close $file

set file [open $source_file]
set source_lines [split [read $file] \n]
close $file
set output [open $output_file w]

# Comment blocks of a source line: the label of its group, after the last
# blank line above it, and the reason right above the line itself
proc comment_block {first} {
  set comment {}
  for {set index $first} {$index < [llength $::source_lines]} {incr index} {
    set text [string trim [lindex $::source_lines $index]]
    if {![string match #* $text]} {
      break
    }
    lappend comment $text
  }
  return [join $comment \n]
}

proc comments_of {line} {
  set reason ""
  set index [expr {$line - 2}]
  while {$index >= 0 && [string match #* [string trim [lindex $::source_lines $index]]]} {
    incr index -1
  }
  if {$index < $line - 2} {
    set reason [comment_block [expr {$index + 1}]]
  }
  while {$index >= 0 && [string trim [lindex $::source_lines $index]] ne ""} {
    incr index -1
  }
  set label [comment_block [expr {$index + 1}]]
  if {$label eq $reason} {
    set reason ""
  }
  return [list $label $reason]
}

# Write one command under the comments of its source line
set last_label ""
set last_reason ""
proc emit {words} {
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file] \
      && [file normalize [dict get $frame file]] eq [file normalize $::source_file]} {
      set line [dict get $frame line]
      break
    }
  }
  lassign [comments_of $line] label reason
  if {$label ne "" && $label ne $::last_label} {
    puts $::output ""
    puts $::output $label
    set ::last_label $label
    set ::last_reason ""
  }
  if {$reason ne "" && $reason ne $::last_reason} {
    puts $::output $reason
    set ::last_reason $reason
  }
  puts $::output [join [lmap word $words {object_text $word}] " "]
}

# Object queries stay as queries, held as tokens until written
set objects [dict create]
proc query {command patterns} {
  set text "\[$command\]"
  if {[llength $patterns] > 0} {
    set text "\[$command [list [join $patterns]]\]"
  }
  set token @[dict size $::objects]
  dict set ::objects $token $text
  return $token
}
foreach command {get_ports get_clocks get_lib_cells} {
  proc $command {args} "return \[query $command \$args\]"
}
foreach command {all_clocks all_inputs all_outputs} {
  proc $command {} "return \[query $command {}\]"
}
proc object_text {word} {
  if {[regexp {^@[0-9]+$} $word]} {
    return [dict get $::objects $word]
  }
  return $word
}

# Reference arrivals, resolved per side below
rename source tcl_source
proc source {path} {
  puts "handoff sdc: $path left out, its port budgets are resolved"
}
proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_arrival]
}

# A delay against a reference pin counts from that register's clock arrival,
# the late one for -max and the early one for -min. The timer takes them so
# for outputs too, where the capture clock of each check would suggest the
# opposite, so outputs subtract the same arrival that inputs add.
proc port_delay {command arguments} {
  set clock ""
  set side ""
  set delay ""
  set reference 0
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        incr index
        set clock [lindex $arguments $index]
      }
      -min - -max {
        set side $word
        incr index
        set delay [lindex $arguments $index]
      }
      -reference_arrival {
        set reference 1
      }
      default {
        lappend rest $word
      }
    }
  }
  if {$side eq ""} {
    error "$command without -min or -max"
  }
  if {$reference} {
    if {![dict exists $::arrivals $clock]} {
      error "no reference arrival of $clock in $::arrival_file"
    }
    set early [dict get $::arrivals $clock early]
    set late [dict get $::arrivals $clock late]
    switch -- $command,$side {
      set_input_delay,-max {set delay [expr {$delay + $late}]}
      set_input_delay,-min {set delay [expr {$delay + $early}]}
      set_output_delay,-max {set delay [expr {$delay - $late}]}
      set_output_delay,-min {set delay [expr {$delay - $early}]}
    }
  }
  foreach object [concat {*}$rest] {
    emit [list $command -clock $clock $side [format %.3f $delay] $object]
  }
}
proc set_input_delay {args} {
  port_delay set_input_delay $args
}
proc set_output_delay {args} {
  port_delay set_output_delay $args
}

# Other commands as written
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
  set_case_analysis set_driving_cell set_load set_max_delay set_false_path} {
  proc $command {args} "emit \[concat $command \$args\]"
}

# Header with the reference registers
puts $output "# $mode constraints of $::env(TOP) at $corner, stand-alone"
puts $output "# Generated by scripts/handoff_sdc.tcl (make handoff) from $source_file and the reference arrivals of the routed layout"
puts $output "# Port delays include the clock arrival at these reference registers at $corner (ps):"
dict for {clock values} $arrivals {
  puts $output [format "#   %-9s %s early %.3f late %.3f" $clock [dict get $values pin] \
    [dict get $values early] [dict get $values late]]
}
set ::clock_tree_built 1
tcl_source $source_file
close $output
puts "handoff sdc: wrote $output_file"
