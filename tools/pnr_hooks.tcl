# Router hooks

# Have every step and report time the design as sign-off reads it, and keep
# the buffer at each port, which sign-off asks for. Sign-off times by the
# Liberty tables on one extracted reading, with no crosstalk: the default aim
# adds 15% to late data and a coupling push, which read setup 100 ps and hold
# 5 ps worse than sign-off on the same layout.
proc hook_constraints {} {
  set_signoff_aim -placed
  set_opt_config -keep_port_buffers 1
}

# Time with the router's crosstalk estimate, without its extra factor on late
# data, which is not the specification's derate
proc hook_crosstalk {} {
  set_signoff_aim -placed -coupling 2
  reset_opt_config -area_per_period
}

# Repair setup against the crosstalk estimate, with more area for time than
# the default price, since only the failing ends are repaired
proc hook_crosstalk_setup {} {
  set_signoff_aim -placed -coupling 2
  set_opt_config -area_per_period $::crosstalk_area_per_period
}

# Time as sign-off reads the layout again, at the default price of area
proc hook_no_crosstalk {} {
  set_signoff_aim -placed
  reset_opt_config -area_per_period
}

# Bound the skew that the tree builder may spend on timing
proc hook_clock_tree {} {
  return [list -max_skew $::clock_skew_limit]
}

# List each failing register with its logic, wire and skew shares
proc hook_reports {} {
  report_failing_paths -format tsv -file $::stage_report_dir/failing_paths.tsv
}

# Repair timing on the extracted routes and route the changes again, then
# count what the router's checker finds. Only ends that miss hold get hold
# cells here, because the repair on the global routes padded the rest.
proc hook_routed {} {
  unset_dont_use $::hold_cells
  repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -hold_margin $::hold_margin -hold_args {-hold_missed_only}
  set_dont_use $::hold_cells
  detailed_route -check_only -output_drc $::report_dir/route/drc_repaired.rpt
}
