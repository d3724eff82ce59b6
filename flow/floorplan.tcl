# Floorplan of the slice

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_lefs
read_liberties SS
read_verilog $netlist_file
link_design $top_module
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Add what the scan twins take over the plain registers
set clocks [register_clocks [dict keys $scan_chains]]
set synchronizers [synchronizer_registers $clocks $synchronizer_stages]
set scan_area 0.0
foreach inst [scan_candidates $clocks $synchronizers $scan_flop_twins] {
  set master [$inst getMaster]
  set twin [scan_twin $master $scan_flop_twins]
  set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
}

# Size the core for the utilization, on a die of the given aspect
set core_target [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set die_height [expr {(2.0 * $core_margin * (1.0 + $die_aspect) + sqrt(4.0 * ($core_margin * (1.0 - $die_aspect)) ** 2 + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_height [expr {round(($die_height - 2.0 * $core_margin) / $floorplan_grid) * $floorplan_grid}]
if {$core_height < $core_height_min} {
  puts "floorplan: core height raised from $core_height um to hold the staging memories"
  set core_height [expr {ceil($core_height_min / $floorplan_grid) * $floorplan_grid}]
}
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($die_aspect * $die_height - 2.0 * $core_margin) / $floorplan_grid) * $floorplan_grid}]
# Release 1.4's core from the settings
lassign $core_fixed core_width core_height
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts "floorplan: core fixed at $core_width x $core_height um"
set die_width [expr {$core_width + 2.0 * $core_margin}]

puts [format "floorplan: cells %.1f um2, scan twins %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Make the die, the rows and the tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
save_stage 1_1_floorplan

# Core edges and lane pitch, shared by the macro and pin placement
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($micron)}]
set core_bottom [expr {[$core_box yMin] / double($micron)}]
set core_right [expr {[$core_box xMax] / double($micron)}]
set core_top [expr {[$core_box yMax] / double($micron)}]
set lane_count [llength $lane_clocks]
set lane_pitch [expr {$lane_strip_share * $core_width / $lane_count}]

# Macros, pins, taps and the grid
source $flow_dir/macros.tcl
save_stage 1_2_macros
source $flow_dir/pins.tcl
save_stage 1_3_pins
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/pdn.tcl
save_stage 1_4_grid

# Scan twins
source $flow_dir/scan_swap.tcl
global_connect
save_stage 1_floorplan
