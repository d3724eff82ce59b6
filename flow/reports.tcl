# Placement reports

file mkdir $report_dir
estimate_parasitics -placement

# Utilization
tee -file $report_dir/utilization.rpt {report_design_area}

# Worst slack of each clock
set table [open $report_dir/clock_slack.rpt w]
puts $table [format "%-10s %14s %14s" clock "setup (ps)" "hold (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f [get_property [lindex $ends 0] slack]]
    }
  }
  puts $table [format "%-10s %14s %14s" $name {*}$slacks]
}
close $table

# Totals and the worst paths
tee -file $report_dir/slack.rpt {report_worst_slack -max}
tee -file $report_dir/slack.rpt -append {report_worst_slack -min}
tee -file $report_dir/slack.rpt -append {report_wns}
tee -file $report_dir/slack.rpt -append {report_tns}
set worst [lrange [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack] \
  0 [expr {$report_path_count - 1}]]
tee -file $report_dir/worst_paths.rpt -quiet [list sta::report_path_ends $worst]

# Threshold-voltage mix
set flavors [dict create]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict incr flavors [string map {_ASAP7_75t_ ""} [lindex [cell_base [$master getName]] 1]]
  incr counted
}
set table [open $report_dir/threshold_mix.rpt w]
dict for {flavor count} $flavors {
  puts $table [format "%-16s %7d %6.1f %%" $flavor $count [expr {100.0 * $count / $counted}]]
}
close $table

puts "reports: [file normalize $report_dir]"
