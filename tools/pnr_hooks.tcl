# Router hooks

# Have every step and report time the design as sign-off reads it
proc hook_constraints {} {
  set_signoff_aim
}

# Bound the skew that the tree builder may spend on timing
proc hook_clock_tree {} {
  return [list -max_skew $::clock_skew_limit]
}

# List each failing register with its logic, wire and skew shares
proc hook_reports {} {
  report_failing_paths -format tsv -file $::stage_report_dir/failing_paths.tsv
}
