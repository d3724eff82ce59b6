# Router hooks

# Have every step and report time the design as sign-off reads it
proc hook_constraints {} {
  set_signoff_aim
}
