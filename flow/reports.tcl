# Stage reports

set stage_report_dir $report_dir/$report_stage
file mkdir $stage_report_dir

# Utilization
tee -file $stage_report_dir/utilization.rpt {report_design_area}

# Worst and total negative slack of each clock in each scene
proc clock_slacks {name delay scene} {
  set ends [find_timing_paths -path_group $name -path_delay $delay -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $ends]]
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set table [open $stage_report_dir/clock_slack.rpt w]
puts $table [format "%-10s %-12s %10s %12s %7s %10s %12s %7s" clock scene "WNS (ps)" "TNS (ps)" failing \
  "hold WNS" "hold TNS" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach scene $scenes {
    puts $table [format "%-10s %-12s %10s %12s %7s %10s %12s %7s" $name $scene \
      {*}[clock_slacks $name max $scene] {*}[clock_slacks $name min $scene]]
  }
}
close $table

# Totals and the worst paths
tee -file $stage_report_dir/slack.rpt {report_worst_slack -max}
tee -file $stage_report_dir/slack.rpt -append {report_worst_slack -min}
tee -file $stage_report_dir/slack.rpt -append {report_tns}
set worst [lrange [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack] \
  0 [expr {$report_path_count - 1}]]
tee -file $stage_report_dir/worst_paths.rpt -quiet [list sta::report_path_ends $worst]
set worst [lrange [find_timing_paths -path_delay min -group_path_count $report_path_count -sort_by_slack] \
  0 [expr {$report_path_count - 1}]]
tee -file $stage_report_dir/worst_hold_paths.rpt -quiet [list sta::report_path_ends $worst]

# Insertion and skew of each clock in each scene once the trees stand
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set file [open $stage_report_dir/clock_tree.rpt w]
  close $file
  foreach scene $scenes {
    tee -file $stage_report_dir/clock_tree.rpt -append [list puts "Scene $scene"]
    tee -file $stage_report_dir/clock_tree.rpt -append [list report_clock_latency -scenes $scene -digits 1]
    tee -file $stage_report_dir/clock_tree.rpt -append [list report_clock_skew -scenes $scene -digits 1]
    tee -file $stage_report_dir/clock_tree.rpt -append [list report_clock_skew -hold -scenes $scene -digits 1]
  }
}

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
set table [open $stage_report_dir/threshold_mix.rpt w]
dict for {flavor count} $flavors {
  puts $table [format "%-16s %7d %6.1f %%" $flavor $count [expr {100.0 * $count / $counted}]]
}
close $table

run_hook reports
puts "reports: [file normalize $stage_report_dir]"
