# Routing of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the clock trees with both corners and both modes
load_stage 3_cts {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir/route

# Route globally, with some of each layer kept for the detailed router
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $report_dir/route/congestion.rpt
save_stage 4_1_global

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup

# Repair setup again with the crosstalk estimate, which only the ends that
# miss with it take; plain timing left weak drivers on long coupled nets
if {[llength [info commands hook_crosstalk_setup]] == 0} {
  error "route: no crosstalk_setup timing hook"
}
# The setup repair also mends the hold that it reads with the estimate, so
# the delay cells are allowed during it; barred, it padded with plain buffers
run_hook crosstalk_setup
unset_dont_use $hold_cells
repair_timing -setup
run_hook no_crosstalk
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/route/congestion_repaired.rpt
global_connect
save_stage 4_2_repaired

# Reports on the global routes
estimate_parasitics -global_routing
set report_stage global_route
source $flow_dir/reports.tcl

# Route in detail
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/route/drc.rpt

# Repair what the detailed routes changed, on extracted wires
run_hook routed
save_stage 4_routed
