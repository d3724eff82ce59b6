# Hand-off timing views at one corner

source [file join [file dirname [info script]] common.tcl]
set handoff_dir [flow_path HANDOFF_DIR [file dirname $pnr_dir]/handoff]
set work_dir $handoff_dir/work
set corner $::env(CORNER)

# Load one corner only
# A session with both corners loaded gave the fast view the slow
# clock-to-output, so every corner has a session of its own.
read_db $pnr_dir/5_final.odb
read_liberties $corner
set_wire_values
read_spef $handoff_dir/${top_module}_$corner.spef

# Read the functional constraints without port drivers
# The model would otherwise count the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $work_dir/func_model.sdc
set_propagated_clock [all_clocks]

# Log the mean clock arrival of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts "handoff: $name mean arrival at $corner [format %.1f $mean] ps"
}

# Write the timing model
write_timing_model -library_name ${top_module}_$corner $handoff_dir/${top_module}_$corner.lib
puts "handoff: timing model at $corner written"
