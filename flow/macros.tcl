# Macro placement

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_size {master_name} {
  set master [find_master $master_name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

# Deskew register files on the south edge, each at the east end of its lane with
# its pin edge toward the lane's logic
set regfiles [macros_of $regfile_master]
if {[llength $regfiles] != $lane_count} {
  error "expected $lane_count $regfile_master, found [llength $regfiles]"
}
set clocks [register_clocks [dict keys $scan_chains]]
set regfile_of_lane [dict create]
foreach regfile $regfiles {
  set clock [nearest_clock $regfile $clocks $lane_clocks]
  set lane [lsearch $lane_clocks $clock]
  if {$lane < 0 || [dict exists $regfile_of_lane $lane]} {
    error "no lane of its own found for [$regfile getName]"
  }
  dict set regfile_of_lane $lane $regfile
}

lassign [master_size $regfile_master] regfile_width regfile_height
set logic_left $core_left
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [snap_down [expr {$core_left + ($lane + 1) * $lane_pitch - $regfile_width}] $macro_grid_x]
  if {$x - $logic_left < $pin_channel_min} {
    error "lane $lane leaves no channel in front of its register file"
  }
  place_fixed [dict get $regfile_of_lane $lane] $x $core_bottom R0
  set logic_left [expr {$x + $regfile_width}]
}

# Keep vias out of the strip between each register file's pins and its M4
# obstruction. The LEF leaves that strip free, and a via dropped there to
# reach a pin lands on the supply pins beside it.
set tech [[ord::get_db] getTech]
set via_layer [$tech findLayer $regfile_free_via]
foreach regfile $regfiles {
  set box [$regfile getBBox]
  set left [expr {[$box xMin] + round($regfile_pin_depth * $micron)}]
  set right [expr {[$box xMin] + round($regfile_free_depth * $micron)}]
  odb::dbObstruction_create $block $via_layer $left [$box yMin] $right [$box yMax]
}

# Staging memories at the south edge of the east third: the payload pair faces
# a shared channel, and the tag memory stands west of them with its pins to the
# west. The pass-through bus runs along the north side, so the memories leave
# that band free for it and its repeaters on every horizontal layer.
lassign [master_size $payload_master] payload_width payload_height
lassign [master_size $tag_master] tag_width tag_height
lassign [macros_of $payload_master] payload_west payload_east
set tag [lindex [macros_of $tag_master] 0]
if {$payload_east eq "" || $tag eq ""} {
  error "expected two $payload_master and one $tag_master"
}

if {$staging_channel < $pin_channel_min} {
  error "the staging channel is narrower than $pin_channel_min um"
}
set payload_y $core_bottom
set east_x [snap_down [expr {$core_right - $east_strip - $payload_width}] $macro_grid_x]
set west_x [snap_down [expr {$east_x - $staging_channel - $payload_width}] $macro_grid_x]
set tag_x [snap_down [expr {$west_x - $tag_width}] $macro_grid_x]
place_fixed $payload_east $east_x $payload_y R0
place_fixed $payload_west $west_x $payload_y MY
place_fixed $tag $tag_x $core_bottom R0

# Thin out the cells in the shared channel, which carries both memories' pins,
# leaving out the end caps of its rows
set end_cap [lindex [master_size $tap_master] 0]
set channel_left [expr {$west_x + $payload_width + $macro_halo + 2.0 * $end_cap}]
set channel_right [expr {$east_x - $macro_halo - 2.0 * $end_cap}]
set channel [odb::dbBlockage_create $block \
  [expr {round($channel_left * $micron)}] [expr {round($payload_y * $micron)}] \
  [expr {round($channel_right * $micron)}] [expr {round(($payload_y + $payload_height) * $micron)}]]
$channel setMaxDensity $staging_channel_density

# The band over the staging memories must stay tall enough for taps
set band [expr {$core_top - $payload_y - $payload_height - $macro_halo}]
if {$band < $tap_row_min} {
  puts [format "macro: warning, the band over the staging memories is %.2f um" $band]
}
