# Fill and final views of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the routed design with both corners and both modes
load_stage 4_routed {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints

# Fill the rows and join every supply pin
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_final
file copy -force $pnr_dir/5_final.def $pnr_dir/final.def

# Extract the wires for the reports and the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_final.spef
read_spef $pnr_dir/5_final.spef
set report_stage final
source $flow_dir/reports.tcl
