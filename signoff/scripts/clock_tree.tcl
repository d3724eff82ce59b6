# Clock tree insertion, skew and slew

set check_name clock_tree
set main_script [file normalize [info script]]
set corners {SS FF}
source [file join [file dirname $main_script] layout_timing.tcl]

if {[llength $untreed_clocks] > 0} {
  stop_check "the layout has no clock tree at [join $untreed_clocks {, }]"
}

# The specification's limits, in ps, at the slow corner
set insertion_limit 350.0
set skew_limit 80.0
set judged_pattern {^(core_clk|rx_clk[0-9]+)$}
set judged_corner SS

# The slew limit applies only where the SDC limits clock paths
set slew_limit ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
  if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
    stop_check "CLOCK_SLEW_LIMIT_PS is not a positive number of ps"
  }
}
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set sdc_limits_clock_slew [regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]
if {$sdc_limits_clock_slew && $slew_limit eq ""} {
  stop_check "the SDC limits the slew on clock paths, so give the limit as CLOCK_SLEW_LIMIT_PS"
}
if {!$sdc_limits_clock_slew} {
  if {$slew_limit ne ""} {
    puts "$check_name $corner: the SDC sets no set_max_transition -clock_path, so the $slew_limit ps limit is not applied"
  } else {
    puts "$check_name $corner: the SDC sets no set_max_transition -clock_path, so clock slew is reported only"
  }
  set slew_limit ""
}

set misses 0
proc miss {message} {
  incr ::misses
  puts "$::check_name $::corner: MISS $message"
}

# Walk the tree from the clock's source: through buffers, inverters and clock
# gates to the clock pins of registers and macros
proc connected_loads {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc clock_tree {clock} {
  set tree {}
  set sinks {}
  set queue [get_property $clock sources]
  set seen [dict create]
  set gated [dict create]
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $driver]]} {
      continue
    }
    dict set seen [get_full_name $driver] 1
    set behind [expr {[dict exists $gated [get_full_name $driver]] ? [dict get $gated [get_full_name $driver]] : ""}]
    foreach load [connected_loads $driver] {
      set instance [get_cells -of_objects $load]
      set gate [get_property $instance is_clock_gate]
      if {!$gate && [get_property $load is_register_clock]} {
        lappend sinks $load
        if {$behind ne ""} {
          dict set ::gate_of [get_full_name $load] $behind
        }
        continue
      }
      if {[dict exists $::macro_names [get_full_name $instance]]} {
        if {[get_property $load is_clock]} {
          lappend sinks $load
        }
        continue
      }
      if {$gate && ![get_property $load is_clock]} {
        continue
      }
      lappend tree $load
      if {!$gate && ![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
        lappend ::logic_loads "[get_name $clock] [get_full_name $load]"
        continue
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
        lappend tree $output
        lappend queue $output
        if {$gate} {
          dict set gated [get_full_name $output] [get_full_name $instance]
        } elseif {$behind ne ""} {
          dict set gated [get_full_name $output] $behind
        }
      }
    }
  }
  return [list $tree $sinks]
}

# Macros by their layout master
set macro_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}
puts "$check_name $corner: [dict size $macro_names] macros"

# Early groups of core_clk, reported beside the spread
set gate_of [dict create]
set sink_group [dict create]
foreach name [dict keys $macro_names] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    dict set sink_group [get_full_name $pin] memories
  }
}
proc is_pass {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that a port reaches through buffers and delay cells
proc port_registers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
          lappend found [string map {\\ {}} [$inst getName]]
        } elseif {[is_pass $inst]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

foreach {pattern group} {pt_in* pass_through_west} {
  foreach name [port_registers $pattern] {
    dict set sink_group $name/CLK $group
  }
}

set rows {}
set group_rows {}
set slew_rows {}
set logic_loads {}
set reached [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_tree $clock] tree sinks
  set judged [regexp -- $judged_pattern $name]
  if {[llength $sinks] == 0} {
    if {$judged} {
      miss "$name reaches no register or macro"
    }
    continue
  }

  foreach sink $sinks {
    dict set reached [get_full_name $sink] 1
  }

  # Insertion and skew over the real arrivals at every sink
  set latest -1e30
  set earliest 1e30
  set grouped [dict create]
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    set pin_name [get_full_name $sink]
    set group other_registers
    if {[dict exists $sink_group $pin_name]} {
      set group [dict get $sink_group $pin_name]
    } elseif {[dict exists $gate_of $pin_name] && [string match *u_hold_gate* [dict get $gate_of $pin_name]]} {
      set group holding
    }
    dict lappend grouped $group $arrival
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $sink
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $sink
    }
  }

  # Judge the skew as printed, to 0.1 ps, so that a reported 80.0 fails
  set skew [expr {round(($latest - $earliest) * 10.0) / 10.0}]
  lappend rows [format "  %-9s %6d %6d %9.1f %7.1f  %s" $name [llength $sinks] [llength $tree] $latest $skew [get_full_name $latest_pin]]
  lappend rows [format "  %-9s earliest %.1f ps at %s" "" $earliest [get_full_name $earliest_pin]]
  lappend rows [format "  %-9s latest %.1f ps at %s" "" $latest [get_full_name $latest_pin]]

  # Groups and their leads on the other registers' mean
  if {[dict size $grouped] > 1 || ![dict exists $grouped other_registers]} {
    set reference ""
    if {[dict exists $grouped other_registers]} {
      set arrivals [dict get $grouped other_registers]
      set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    foreach group {other_registers memories pass_through_west holding} {
      if {![dict exists $grouped $group]} {
        continue
      }
      set arrivals [dict get $grouped $group]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set lead ""
      if {$reference ne "" && $group ne "other_registers"} {
        set lead [format %.1f [expr {$reference - $mean}]]
      }
      lappend group_rows [string trimright [format "  %-9s %-17s %6d %7.1f %7.1f %7.1f %7s" $name $group [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $lead]]
    }
  }

  if {$judged && $corner eq $judged_corner} {
    if {$latest > $insertion_limit} {
      miss [format "%s insertion %.1f ps at %s, over the %.0f ps limit" $name $latest [get_full_name $latest_pin] $insertion_limit]
    }
    if {$skew >= $skew_limit} {
      miss [format "%s skew %.1f ps, from %s to %s, not under the %.0f ps limit" $name $skew \
        [get_full_name $earliest_pin] [get_full_name $latest_pin] $skew_limit]
    }
  }

  # Slew at every pin of the tree, sinks included
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin [concat $tree $sinks] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        miss [format "%s slew %.1f ps at %s, over the %s ps limit" $name $slew [get_full_name $pin] $slew_limit]
      }
    }
  }
  if {$over > 10} {
    miss "$name has [expr {$over - 10}] more pins over the slew limit"
  }
  lappend slew_rows [format "  %-9s %6d %9.1f  %s" $name [expr {[llength $tree] + [llength $sinks]}] $worst_slew [get_full_name $worst_pin]]
}

# Every memory clock pin must hang on a tree
foreach name [dict keys $macro_names] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock] && ![dict exists $reached [get_full_name $pin]]} {
      miss "memory clock pin [get_full_name $pin] is on no clock tree"
    }
  }
}

# A clock that enters logic other than buffers and gates ends there
foreach load $logic_loads {
  puts "$check_name $corner: note, [lindex $load 0] enters logic at [lindex $load 1]"
}

# Tables
puts ""
puts "$check_name $corner: insertion and skew at the register and macro clock pins"
puts [format "  %-9s %6s %6s %9s %7s  %s" clock sinks tree insertion skew "latest pin"]
puts [join $rows \n]
if {$corner eq $judged_corner} {
  puts "  limits for core_clk and each rx_clk: insertion at most $insertion_limit ps, skew under $skew_limit ps"
} else {
  puts "  insertion and skew are judged at $judged_corner, and shown here for information"
}
if {[llength $group_rows] > 0} {
  puts ""
  puts "$check_name $corner: early groups, each lead taken from the mean arrival of the other registers"
  puts [format "  %-9s %-17s %6s %7s %7s %7s %7s" clock group sinks min mean max lead]
  puts [join $group_rows \n]
}
puts ""
puts "$check_name $corner: slew at every pin of each tree"
puts [format "  %-9s %6s %9s  %s" clock pins "max slew" "pin"]
puts [join $slew_rows \n]
if {$slew_limit ne ""} {
  puts "  limit $slew_limit ps"
}

puts ""
if {$misses > 0} {
  puts "$check_name $corner: FAIL, $misses misses"
  exit 1
}
puts "$check_name $corner: PASS"
exit 0
