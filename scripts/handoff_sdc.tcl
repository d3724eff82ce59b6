# Stand-alone constraints

lassign $argv source_file slow_file fast_file output_file

proc read_arrivals {path} {
  set values [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $file
  return $values
}
set slow_arrival [read_arrivals $slow_file]
set fast_arrival [read_arrivals $fast_file]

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

# Mean clock arrival, resolved per side below
rename source tcl_source
proc source {path} {
  puts "handoff sdc: $path left out, its port budgets are resolved"
}
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival]
}

# Port delays count from the mean clock arrival. Of the SS and FF means, each
# side takes the one that makes its check harder, so that one file serves both
# corners: an input's -max adds the later mean and its -min the earlier one,
# while an output's -max subtracts the earlier mean and its -min the later one.
proc port_delay {command arguments} {
  set clock ""
  set side ""
  set delay ""
  set mean 0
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
      -mean_arrival {
        set mean 1
      }
      default {
        lappend rest $word
      }
    }
  }
  if {$side eq ""} {
    error "$command without -min or -max"
  }
  if {$mean} {
    set slow [dict get $::slow_arrival $clock]
    set fast [dict get $::fast_arrival $clock]
    set later [expr {max($slow, $fast)}]
    set earlier [expr {min($slow, $fast)}]
    switch -- $command,$side {
      set_input_delay,-max {set delay [expr {$delay + $later}]}
      set_input_delay,-min {set delay [expr {$delay + $earlier}]}
      set_output_delay,-max {set delay [expr {$delay - $earlier}]}
      set_output_delay,-min {set delay [expr {$delay - $later}]}
    }
  }
  foreach object [concat {*}$rest] {
    emit [list $command -clock $clock $side [format %.1f $delay] $object]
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

puts $output "# [file rootname [file tail $source_file]] constraints of $::env(TOP), stand-alone"
puts $output "# Generated by scripts/handoff_sdc.tcl from $source_file and the routed layout's clock arrivals"
puts $output "# Port delays count from the mean clock arrival at the registers, at SS or FF, whichever makes the check harder"
set ::clock_tree_built 1
tcl_source $source_file
close $output
puts "handoff sdc: wrote $output_file"
