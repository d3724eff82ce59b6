# Clock crossings and Gray pointers

set check_name crossings
set main_script [file normalize [info script]]
set corners {SS FF}

# Read the routed database unless DEF names a layout
# The database needs the router, whose timer is kept for the corners: this
# session writes the layout as DEF, and its wires as SPEF unless SPEF_SS and
# SPEF_FF are given, and each corner then runs in OpenROAD as for a DEF.
if {![info exists ::env(CORNER)] && (![info exists ::env(DEF)] || $::env(DEF) eq "")} {
  set project_dir [file dirname [file dirname [file dirname $main_script]]]
  set odb_file [file normalize [file join $project_dir build/ctx_top/pnr/5_final.odb]]
  if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set odb_file [file normalize $::env(ODB)]
  }
  set layout_dir [file normalize [file join $project_dir build/ctx_top/reports]]
  if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set layout_dir [file normalize $::env(REPORT_DIR)]
  }
  set layout_dir $layout_dir/crossings_layout
  file mkdir $layout_dir
  puts "$check_name: reading $odb_file"
  if {![file readable $odb_file] || [catch {read_db $odb_file} message]} {
    puts "$check_name: cannot run, the routed database $odb_file can't be read"
    puts "$check_name: FAIL"
    exit 1
  }
  write_def $layout_dir/layout.def
  set ::env(DEF) $layout_dir/layout.def

  # Extract the wires, with the resistance that the platform leaves off M8 and M9
  set given [expr {[info exists ::env(SPEF_SS)] && $::env(SPEF_SS) ne "" && [info exists ::env(SPEF_FF)] && $::env(SPEF_FF) ne ""}]
  if {!$given} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $layout_dir/layout.spef
    set ::env(SPEF_SS) $layout_dir/layout.spef
    set ::env(SPEF_FF) $layout_dir/layout.spef
  }
}

source [file join [file dirname $main_script] layout_timing.tcl]

# The specification's limits, in ps
set delay_limit 800.0
set spread_limit 200.0

# Register names of ctx_lane_rx: the Gray write pointer, the first stage of its
# synchronizer, and a read pointer in case one is ever sent back
set lane_pattern {g_lane\[([0-9]+)\]}
set gray_pattern {\.write_gray\[([0-9]+)\]}
set sync_pattern {\.g_pointer_sync\[([0-9]+)\]\.u_sync\.sync_q\[0\]}
set read_pattern {\.read_(pointer|gray)\[([0-9]+)\]}

set report_dir [file normalize [file join $project_dir build/ctx_top/reports]]
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir [file normalize $::env(REPORT_DIR)]
}
file mkdir $report_dir
set misses 0

proc miss {message} {
  incr ::misses
  puts "$::check_name $::corner: MISS $message"
}

proc fmt {value} {
  return [format %.1f $value]
}

# Delay of a path from the launching clock pin to the capture pin, and the
# capture check. A path end is gone once an arrival is asked for, so take its
# figures first and add the launch clock later.
proc crossing_record {path_end} {
  set points [get_property $path_end points]
  set start [get_property $path_end startpoint]
  set launch_pin ""
  if {![get_property $start is_port]} {
    set launch_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"]
  }
  return [list [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
    [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [expr {[sta::PathEnd_margin $path_end] * 1e12}] $launch_pin]
}

# Ideal clocks reach every register at the clock's rising edge, while the clock
# pin's own arrival still counts the wires of the untreed net
proc launch_delay {record launch_clock} {
  lassign $record start end start_arrival end_arrival check launch_pin
  set launch $start_arrival
  if {[llength $launch_pin] == 1 && $::clock_tree_built} {
    set launch [get_property $launch_pin arrival_max_rise]
  } elseif {[llength $launch_pin] == 1} {
    set launch [expr {[lindex [[get_clocks $launch_clock] waveform] 0] * 1e12}]
  }
  set delay [expr {$end_arrival - $launch}]
  return [list $start $end $delay $check [expr {$delay + $check}]]
}

# Capture clock of a path end, from the register when the path is unconstrained
proc capture_clock {clock end} {
  if {$clock ne "" && $clock ne "NULL"} {
    return [get_name $clock]
  }
  if {[get_property $end is_port]} {
    return none
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    return none
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [get_name [lindex $clocks 0]]
}

# Collect every path that one clock launches and another captures
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts "$check_name $corner: clocks [join $clock_names {, }]"

set crossings [dict create]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $ends] > 0} {
      puts "$check_name $corner: [llength $ends] ends from $launch to $capture"
    }
    foreach path_end $ends {
      dict lappend crossings "$launch $capture" [crossing_record $path_end]
    }
  }
}

# Asynchronous reset pins, which no clock launches, so their paths count
# whether or not the SDC bounds them
set reset_ports {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {[string match *rst* $name]} {
    lappend reset_ports $name
  }
}
if {[llength $reset_ports] == 0} {
  stop_check "no reset input was found"
}
foreach name $reset_ports {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts "$check_name $corner: [llength $ends] ends from $name"
  if {[llength $ends] == 0} {
    miss "reset input $name reaches no register"
  }
  set records {}
  foreach path_end $ends {
    lappend records [list [get_property $path_end endpoint_clock] [get_property $path_end endpoint] [crossing_record $path_end]]
  }
  foreach item $records {
    lassign $item clock end record
    dict lappend crossings "$name [capture_clock $clock $end]" $record
  }
}

# Add the launch clock to every path
dict for {pair records} $crossings {
  set delays {}
  foreach record $records {
    lappend delays [launch_delay $record [lindex $pair 0]]
  }
  dict set crossings $pair $delays
}

# Write every crossing to the report and judge it
set report_file $report_dir/crossings_$corner.txt
set report [open $report_file w]
puts $report [format "%-10s %-10s %8s %8s %8s  %s" launch capture delay check total "start -> end"]
set worst [dict create]
dict for {pair records} $crossings {
  lassign $pair launch capture
  foreach record [lsort -real -decreasing -index 4 $records] {
    lassign $record start end delay check total
    puts $report [format "%-10s %-10s %8.1f %8.1f %8.1f  %s -> %s" $launch $capture $delay $check $total $start $end]
    if {$total > $delay_limit} {
      miss "$launch to $capture, $start -> $end takes [fmt $total] ps, over the $delay_limit ps limit"
    }
  }
  dict set worst $pair [lindex [lsort -real -decreasing -index 4 $records] 0]
}
close $report
puts "$check_name $corner: every crossing path is listed in $report_file"

proc crossing_row {pair} {
  if {![dict exists $::worst $pair]} {
    return [format "  %-22s %5d  none" [join $pair " -> "] 0]
  }
  lassign [dict get $::worst $pair] start end delay check total
  set count [llength [dict get $::crossings $pair]]
  return [format "  %-22s %5d  %7.1f %7.1f %7.1f  %s" [join $pair " -> "] $count $delay $check $total $end]
}

# Find the pointer registers by name
proc register_bits {pattern} {
  set bits [dict create]
  foreach instance [get_cells -quiet *] {
    set name [get_full_name $instance]
    if {[regexp -- $::lane_pattern $name match lane] && [regexp -- $pattern $name match bit]} {
      if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]] == 1} {
        dict set bits $lane $bit $instance
      }
    }
  }
  return $bits
}

set gray_bits [register_bits $gray_pattern]
set sync_bits [register_bits $sync_pattern]

# Latest arrival at a data pin, launch clock latency included
proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Lanes follow the rx clocks
set lanes {}
foreach name $clock_names {
  if {[regexp {^rx_clk([0-9]+)$} $name match lane]} {
    lappend lanes $lane
  }
}
if {[llength $lanes] == 0} {
  stop_check "the SDC has no rx clock"
}

foreach lane [lsort -integer $lanes] {
  puts ""
  puts "$check_name $corner: lane $lane"
  puts [format "  %-22s %5s  %7s %7s %7s  %s" crossing paths delay check total "worst end"]
  puts [crossing_row "rx_clk$lane core_clk"]
  puts [crossing_row "core_clk rx_clk$lane"]
  if {![dict exists $crossings "rx_clk$lane core_clk"]} {
    miss "lane $lane has no path from rx_clk$lane to core_clk"
  }

  # Gray write pointer at the synchronizer's first stage
  if {![dict exists $gray_bits $lane] || ![dict exists $sync_bits $lane]} {
    miss "lane $lane: no Gray write pointer or synchronizer registers found by name"
    continue
  }
  set bits [lsort -integer [dict keys [dict get $gray_bits $lane]]]
  set sync_keys [lsort -integer [dict keys [dict get $sync_bits $lane]]]
  if {$bits ne $sync_keys || [llength $bits] < 2} {
    miss "lane $lane: Gray bits {$bits} and synchronizer bits {$sync_keys} do not pair up"
    continue
  }
  puts [format "  %-4s %9s  %s" bit arrival "source -> first stage"]
  set arrivals {}
  foreach bit $bits {
    set source [dict get $gray_bits $lane $bit]
    set stage [dict get $sync_bits $lane $bit]
    set data_pin [get_pins -of_objects $stage -filter "name==D"]
    set path_end [lindex [find_timing_paths -to $data_pin -path_delay max -endpoint_path_count 1] 0]
    if {$path_end eq "" || [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] ne [get_full_name $source]} {
      miss "lane $lane: Gray bit $bit does not feed its synchronizer [get_full_name $stage]"
      continue
    }
    set arrival [latest_arrival $data_pin]
    lappend arrivals $arrival
    puts [format "  %-4d %9.1f  %s -> %s" $bit $arrival [get_full_name $source] [get_full_name $stage]]
  }
  if {[llength $arrivals] == [llength $bits]} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts "  write pointer spread [fmt $spread] ps (limit $spread_limit)"
    if {$spread > $spread_limit} {
      miss "lane $lane: Gray write pointer spread [fmt $spread] ps, over the $spread_limit ps limit"
    }
  }

  # A read pointer counts only if one of its bits crosses to another clock
  set read_ends {}
  dict for {pair records} $crossings {
    foreach record $records {
      set start [lindex $record 0]
      if {[regexp -- $lane_pattern $start match start_lane] && $start_lane == $lane && [regexp -- $read_pattern $start]} {
        lappend read_ends [lindex $record 1]
      }
    }
  }
  if {[llength $read_ends] == 0} {
    puts "  read pointer stays on core_clk"
  } else {
    set arrivals {}
    foreach end [lsort -unique $read_ends] {
      lappend arrivals [latest_arrival [get_pins $end]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts "  read pointer crosses at [llength $arrivals] pins, spread [fmt $spread] ps (limit $spread_limit)"
    if {$spread > $spread_limit} {
      miss "lane $lane: read pointer spread [fmt $spread] ps, over the $spread_limit ps limit"
    }
  }
}

# Register port and resets
puts ""
puts "$check_name $corner: register port and resets"
puts [format "  %-22s %5s  %7s %7s %7s  %s" crossing paths delay check total "worst end"]
foreach pair [lsort [dict keys $crossings]] {
  lassign $pair launch capture
  if {[regexp {^rx_clk[0-9]+$} $launch] && $capture eq "core_clk"} {
    continue
  }
  if {$launch eq "core_clk" && [regexp {^rx_clk[0-9]+$} $capture]} {
    continue
  }
  puts [crossing_row $pair]
}
foreach pair {{mgmt_clk core_clk} {core_clk mgmt_clk}} {
  if {[lsearch -exact $clock_names mgmt_clk] >= 0 && ![dict exists $crossings $pair]} {
    miss "no path from [lindex $pair 0] to [lindex $pair 1]"
  }
}

puts ""
if {$misses > 0} {
  puts "$check_name $corner: FAIL, $misses misses"
  exit 1
}
puts "$check_name $corner: PASS"
exit 0
