# Placement of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the floorplan and the constraints
load_stage 1_floorplan
tee -variable constraint_log [list read_sdc $sdc_file]
run_hook constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once by wire length, to order the scan chains by place
global_placement -density $place_density -random_seed $place_seed
save_stage 2_1_global

source $flow_dir/scan_stitch.tcl
global_connect
save_stage 2_2_chains

# Place again, timing-driven, from those places
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
save_stage 2_3_timed

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
save_stage 2_4_repaired

# Legalize
detailed_placement
improve_placement
check_placement
global_connect
save_stage 2_placed

# Checks and reports
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
