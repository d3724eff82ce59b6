# Setup ends by class on a placed or routed database

source flow/common.tcl
set database $::env(ODB)
set out_file $::env(OUT)
set limit [flow_path LIMIT 100]

# Load the slow corner in the functional mode
read_db $database
read_liberties SS
set_wire_values
set_repair_cells
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $::env(SPEF)
  read_sdc $sdc_file
} else {
  read_sdc $sdc_file
  estimate_parasitics -placement
}
run_hook constraints
puts "classes: $database with $sdc_file, ends under $limit ps"

# Every setup end under the limit
set table [open $out_file w]
puts $table [join {endpoint startpoint slack plain_slack} \t]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
foreach end $ends {
  set slack [format %.1f [get_property $end slack]]
  puts $table [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    $slack $slack] \t]
}
close $table
puts "classes: [llength $ends] ends written to $out_file"
