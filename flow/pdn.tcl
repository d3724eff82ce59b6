# Power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, with the M9 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Place M9 strap pairs over every memory, then fill the gaps between them and
# the core edges so that no two pairs stand more than the pitch apart. A memory
# is narrower than the pitch, so a plain even grid could miss one of its nets.
set memories {}
foreach master [list $regfile_master $payload_master $tag_master] {
  lappend memories {*}[macros_of $master]
}
set anchors [list [expr {$core_left - $m9_pitch / 2.0}] [expr {$core_right + $m9_pitch / 2.0}]]
foreach memory $memories {
  set box [$memory getBBox]
  lappend anchors [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}

# Add a pair beside each side of a memory where the rows end, unless another
# pair stands near. A rail that ends at a memory is fed from one side only, and
# the worst static drop of the slice sat at such an end.
set half_pair [expr {$m9_pair_spacing / 2.0}]
set reach [expr {$half_pair + $m9_width / 2.0}]
foreach memory $memories {
  set box [$memory getBBox]
  foreach side [list [expr {[$box xMin] / $micron - $m9_side_offset}] [expr {[$box xMax] / $micron + $m9_side_offset}]] {
    if {$side - $reach < $core_left || $side + $reach > $core_right} {
      continue
    }
    set near 0
    foreach anchor $anchors {
      if {abs($anchor - $side) < $m9_pair_clearance} {
        set near 1
      }
    }
    if {!$near} {
      lappend anchors $side
    }
  }
}
set anchors [lsort -real $anchors]
set pair_centers {}
for {set index 0} {$index < [llength $anchors] - 1} {incr index} {
  set left [lindex $anchors $index]
  set right [lindex $anchors [expr {$index + 1}]]
  if {$index > 0} {
    lappend pair_centers $left
  }
  set gaps [expr {int(ceil(($right - $left) / $m9_pitch - 1e-6))}]
  for {set step 1} {$step < $gaps} {incr step} {
    set center [expr {$left + $step * ($right - $left) / $gaps}]
    if {$center - $reach >= $core_left && $center + $reach <= $core_right} {
      lappend pair_centers $center
    }
  }
}

foreach center $pair_centers {
  set offset [expr {$center - $core_left}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $core_width -number_of_straps 1 \
    -offset [expr {$offset - $half_pair}] -nets VDD -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $core_width -number_of_straps 1 \
    -offset [expr {$offset + $half_pair}] -nets VSS -starts_with GROUND
}
puts "grid: [llength $pair_centers] pairs of M9 straps"

# Stack from the M9 straps down to the rails; the cut pitch keeps the upper vias
# apart as the kit's rules ask, and two columns of cuts leave the signal tracks
# under the strap mostly free
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_stack -max_columns $stack_columns

# Memories: M5 straps over their M4 supply pins, and M8 straps across them to
# the M9 pair above
define_pdn_grid -name memories -macro -cells [list $regfile_master $payload_master $tag_master] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid memories -layer M8 -width $macro_m8_width -pitch $macro_m8_pitch -offset $macro_m8_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch $cut_pitch_stack

pdngen
