# Clock trees of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the placed design with both corners and both modes
load_stage 2_placed {SS FF}
read_modes
define_scenes
run_hook constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the memories' clock pins off the clock nets. The tree builder would put
# them on a tree of their own that it does not balance against the registers,
# so they join the register tree once it stands.
set networks [clock_nets [dict keys $scan_chains]]
set memory_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $networks $net]} {
      dict lappend memory_clocks [$inst getName] [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "clock tree: clock pins of [dict size $memory_clocks] memories taken off their nets"

# Build the trees from each clock port: core_clk from the north edge center,
# one small tree per lane from its south pins, and mgmt_clk
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[hook_options clock_tree]
save_stage 3_1_trees

# Feed each memory from a clock buffer of its own at its clock pins, hung on
# the register tree where the memory is clocked with the registers nearest to
# it. On a leaf of its own, the memory's 25 fF clock pin and its wire made it
# late by some 40 ps, and every memory input asks for 50 ps of hold. A lead
# would spare hold buffers, but the memories count in the tree's skew.
proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver]} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc driver_input_net {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver] || ![is_pass_cell [[$driver getInst] getMaster]]} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT"} {
      return [$input getNet]
    }
  }
  return ""
}

estimate_parasitics -placement
set memory_clock_master [find_master $memory_clock_buffer]
set memory_index 0
foreach memory_name [lsort [dict keys $memory_clocks]] {
  set pins [lmap pair [dict get $memory_clocks $memory_name] {lindex $pair 0}]
  set old_net [lindex [dict get $memory_clocks $memory_name] 0 1]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Nearest leaf below the memory's old clock net
  set leaf ""
  set best_distance 0
  foreach candidate [clock_leaf_nets $old_net] {
    set box [[[net_driver $candidate] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $candidate
      set best_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "no register tree below [$old_net getName] for $memory_name"
  }

  # Climb from the leaf toward the root and take the net whose arrival, one
  # buffer stage on, comes nearest to the leaf's registers less the lead; only
  # nets of the clock's own polarity qualify
  set leaf_arrival [driver_arrival $leaf]
  set stage [expr {$leaf_arrival - [driver_arrival [driver_input_net $leaf]]}]
  set target [expr {$leaf_arrival - $memory_clock_lead}]
  set tap $leaf
  set tap_error [expr {abs($leaf_arrival + $stage - $target)}]
  set net $leaf
  set inverted 0
  while {[set net_above [driver_input_net $net]] ne ""} {
    set master_name [[[[net_driver $net] getInst] getMaster] getName]
    set inverted [expr {$inverted ^ [string match *INV* $master_name]}]
    set net $net_above
    set error [expr {abs([driver_arrival $net] + $stage - $target)}]
    if {!$inverted && $error < $tap_error} {
      set tap $net
      set tap_error $error
    }
  }

  # Drive the memory's clock pins from a new buffer at the pins
  set name memory_clock_buffer_$memory_index
  set buffer [odb::dbInst_create $block $memory_clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clocked by %s from %s, aimed at %.1f ps against %.1f ps at its nearest leaf" \
    $memory_name $name [$tap getName] [expr {[driver_arrival $tap] + $stage}] $leaf_arrival]
  incr memory_index
}
detailed_placement
report_cts -out_file $report_dir/clock_tree_build.rpt

# Order the scan chains by clock leaf. Each shift input now hangs on its
# register's QN net, so slew and load are repaired again.
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect
save_stage 3_2_chains

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks before any repair
set ::clock_tree_built 1
read_modes
run_hook constraints
estimate_parasitics -placement

# Repair setup, then hold in both modes at both corners; the hold cells serve
# only the hold repair
repair_timing -setup
save_stage 3_3_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
save_stage 3_4_hold

# Legalize the repairs
detailed_placement
check_placement
global_connect
save_stage 3_cts

# Reports
estimate_parasitics -placement
set report_stage cts
source $flow_dir/reports.tcl
