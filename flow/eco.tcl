# Hold ECO with the crosstalk estimate

source [file join [file dirname [info script]] common.tcl]

# Load the routed design with both corners and both modes
load_stage 4_routed {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints
file mkdir $report_dir/eco

# Time with the router's coupling estimate on top of sign-off's reading
# Sign-off times without crosstalk, and the estimate reads early edges on
# coupled nets up to 40 ps sooner at FF. Hold cannot be recovered by a slower
# clock, so hold is repaired against the estimate; setup is only reported.
if {[llength [info commands hook_crosstalk]] == 0} {
  error "eco: no crosstalk timing hook"
}
run_hook crosstalk

# Extract the routed wires, and read them back for both corners
proc extract_routed {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/eco/$name.spef
  read_spef $report_dir/eco/$name.spef
}

# Worst slack of each scene, with and without the coupling estimate
proc eco_slacks {tag} {
  global report_dir
  set file [open $report_dir/eco/slack.rpt a]
  foreach reading {crosstalk no_crosstalk} {
    run_hook $reading
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
      set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
      set hold_misses [llength [find_timing_paths -path_delay min -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      set line [format "%-8s %-10s %-12s setup %8.1f hold %8.1f hold misses %5d" $tag $reading $scene \
        [get_property $setup slack] [get_property $hold slack] $hold_misses]
      puts $file $line
      puts "eco: $line"
    }
  }
  run_hook crosstalk
  close $file
}

file delete -force $report_dir/eco/slack.rpt
extract_routed before
eco_slacks before

# Note the cells and places before the repair
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold against the estimate
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
set_dont_use $hold_cells

# Place only the new cells, with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Take off the wires of every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $places]}] cells added, [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/eco/congestion.rpt
global_connect
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/eco/drc.rpt

# Read the result again on the new wires
extract_routed after
eco_slacks after
save_stage 4_eco
