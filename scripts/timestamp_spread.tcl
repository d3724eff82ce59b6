# Lane spread of the ingress time

set check_name timestamp_spread
set main_script [file normalize [info script]]
set corners {SS FF}
source [file join [file dirname $main_script] ../signoff/scripts/layout_timing.tcl]

set report_dir [file normalize [file join $project_dir build/ctx_top/timestamp]]
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir [file normalize $::env(REPORT_DIR)]
}
file mkdir $report_dir

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc data_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sort the lane registers by role
set insertion [dict create]
set pointer [dict create]
set gray_clock [dict create]
foreach instance [get_cells -quiet *] {
  set name [get_full_name $instance]
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane_rx\.(.*)$} $name match lane rest]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  if {[regexp {^(rx_data_q|g_entry\[|write_)} $rest]} {
    dict lappend insertion $lane [clock_arrival $clock_pin]
  }
  if {[regexp {^write_gray\[([0-9]+)\]} $rest match bit]} {
    dict set gray_clock $lane $bit [clock_arrival $clock_pin]
  }
  if {[regexp {^g_pointer_sync\[([0-9]+)\]\.u_sync\.sync_q\[0\]} $rest match bit]} {
    dict set pointer $lane $bit [list [data_arrival [get_pins -of_objects $instance -filter "name==D"]] [clock_arrival $clock_pin]]
  }
}
if {[dict size $insertion] != 4 || [dict size $pointer] != 4 || [dict size $gray_clock] != 4} {
  stop_check "the rx registers of four lanes were not all found by name"
}

# Per lane: rx insertion, Gray path, and arrival at the first stage against core_clk
set report_file $report_dir/spread_$corner.txt
set report [open $report_file w]
puts $report "Corner $corner, layout $def_file"
puts $report "Times in ps. Insertion is rx_clkN at the port, buffer and write pointer registers."
puts $report "Path is write_gray clock pin to the first synchronizer stage's D. Lead is D arrival less core_clk at that stage."
puts $report [format "%-5s %6s %10s %10s %10s %10s %10s %10s" lane flops "ins min" "ins max" "ins mean" "path min" "path max" "lead mean"]
set all_insertion {}
set all_path {}
set all_lead {}
set lane_insertion {}
set lane_lead {}
foreach lane [lsort -integer [dict keys $insertion]] {
  set clocks [dict get $insertion $lane]
  set paths {}
  set leads {}
  dict for {bit figures} [dict get $pointer $lane] {
    lassign $figures arrival capture
    lappend paths [expr {$arrival - [dict get $gray_clock $lane $bit]}]
    lappend leads [expr {$arrival - $capture}]
  }
  puts $report [format "%-5d %6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $lane [llength $clocks] \
    [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] [mean $clocks] \
    [tcl::mathfunc::min {*}$paths] [tcl::mathfunc::max {*}$paths] [mean $leads]]
  lappend all_insertion {*}$clocks
  lappend all_path {*}$paths
  lappend all_lead {*}$leads
  lappend lane_insertion [mean $clocks]
  lappend lane_lead [mean $leads]
}

# Spreads across the lanes
set rows [list \
  [list "rx insertion, lane means" [expr {[tcl::mathfunc::max {*}$lane_insertion] - [tcl::mathfunc::min {*}$lane_insertion]}]] \
  [list "rx insertion, every register" [expr {[tcl::mathfunc::max {*}$all_insertion] - [tcl::mathfunc::min {*}$all_insertion]}]] \
  [list "Gray path, every bit" [expr {[tcl::mathfunc::max {*}$all_path] - [tcl::mathfunc::min {*}$all_path]}]] \
  [list "lead at first stage, lane means" [expr {[tcl::mathfunc::max {*}$lane_lead] - [tcl::mathfunc::min {*}$lane_lead]}]] \
  [list "lead at first stage, every bit" [expr {[tcl::mathfunc::max {*}$all_lead] - [tcl::mathfunc::min {*}$all_lead]}]]]
puts $report ""
foreach row $rows {
  puts $report [format "spread %-32s %7.1f ps" [lindex $row 0] [lindex $row 1]]
}
close $report

puts "$check_name $corner: written $report_file"
foreach row $rows {
  puts [format "$check_name $corner: spread %-32s %7.1f ps" [lindex $row 0] [lindex $row 1]]
}
exit 0
