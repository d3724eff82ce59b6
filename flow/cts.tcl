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

# Put the pass-through west registers on a net of their own, which gets a
# tree of its own and is hung on the register tree early on purpose
set west [bus_registers pt_in]
set west_root [odb::dbInst_create $block [find_master $clock_branch_buffer] clkbuf_west_root]
set west_net [odb::dbNet_create $block clknet_west]
$west_net setSigType CLOCK
[$west_root findITerm Y] connect $west_net
set west_x 0
set west_y 0
foreach inst $west {
  lassign [$inst getLocation] x y
  set west_x [expr {$west_x + $x}]
  set west_y [expr {$west_y + $y}]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $west_net
}
$west_root setLocation [expr {round($west_x / [llength $west])}] [expr {round($west_y / [llength $west])}]
$west_root setPlacementStatus PLACED

# Build the trees from each clock port: core_clk from the north edge center,
# one small tree per lane from its south pins, and mgmt_clk
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[hook_options clock_tree]
save_stage 3_1_trees

proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver]} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [center $first] first_x first_y
  lassign [center $second] second_x second_y
  return [expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_input {cell} {
  if {[is_clock_gate [$cell getMaster]]} {
    return [$cell findITerm CLK]
  }
  foreach input [$cell getITerms] {
    if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT"} {
      return $input
    }
  }
  return ""
}

proc clock_output {cell} {
  if {[is_clock_gate [$cell getMaster]]} {
    return [[$cell findITerm GCLK] getNet]
  }
  return [[lindex [output_iterms $cell] 0] getNet]
}

# Registers and memories below a clock net, through buffers, inverters and
# clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([is_register $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend sinks $iterm
    } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[is_pass_cell $master]} {
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

proc core_registers {} {
  set registers {}
  foreach iterm [clock_sinks [[[ord::get_db_block] findBTerm core_clk] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Hang each tree cell of a list, with its aim, on the first net above it
# that brings its sinks no later than the aim, then put clock buffers in
# front of it, a round at a time, while each brings the sinks nearer the aim
# Input of the buffer that drives a tree net, unless that buffer is the
# tree's root, whose input is the clock port's net
proc tree_input {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [is_port $driver] || ![is_pass_cell [[$driver getInst] getMaster]]} {
    return ""
  }
  set upper [clock_input [$driver getInst]]
  set source [net_driver [$upper getNet]]
  if {$source eq "" || [is_port $source]} {
    return ""
  }
  return $upper
}

# Put a clock buffer in front of a clock input, at a place
set clock_lead_count 0
proc clock_pad {input location} {
  global clock_pad_buffer
  set block [ord::get_db_block]
  set pad [odb::dbInst_create $block [find_master $clock_pad_buffer] clkbuf_lead_[incr ::clock_lead_count]]
  set pad_net [odb::dbNet_create $block clknet_lead_$::clock_lead_count]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $pad_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}$location
  $pad setPlacementStatus PLACED
  return $pad
}

# Put a clock buffer on a tree net beside one of its sinks, to drive the
# wire to a cell hung there, so that the net itself gains no long wire
proc clock_tap {net beside} {
  global clock_tap_buffer
  set block [ord::get_db_block]
  set name [incr ::clock_lead_count]
  set buffer [odb::dbInst_create $block [find_master $clock_tap_buffer] clkbuf_lead_$name]
  set output [odb::dbNet_create $block clknet_lead_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc lead_cells {aims {climb 1}} {
  global clock_tap_wire clock_tap_delay clock_pad_rounds clock_lead_tolerance
  set state [dict create]
  dict for {name aim} $aims {
    lassign $aim cell target
    set input [clock_input $cell]
    set sinks [clock_sinks [clock_output $cell]]
    set now [mean_arrival $sinks]
    set earliest [tcl::mathfunc::min {*}[lmap iterm $sinks {pin_arrival $iterm}]]
    set target [expr {max($target, $::clock_floor + $now - $earliest)}]
    set wanted [expr {[pin_arrival $input] - $now + $target}]
    set tap [$input getNet]
    set net $tap
    set branch ""
    set beside ""
    while {$climb && [pin_arrival $input] > $wanted} {
      set upper [tree_input $net]
      if {$upper eq ""} {
        break
      }
      set branch [[net_driver $net] getInst]
      set net [$upper getNet]
      if {[string match *INV* [[$branch getMaster] getName]]} {
        continue
      }
      set tap $net
      set beside $branch
      if {[pin_arrival $upper] + $clock_tap_delay + $clock_tap_wire * [distance $branch $cell] <= $wanted} {
        break
      }
    }

    # Hang the cell on the tap through a buffer beside the tap's sink
    set head $cell
    if {$tap ne [$input getNet]} {
      set head [clock_tap $tap $beside]
      $input disconnect
      $input connect [clock_output $head]
    }
    dict set state $name [list $cell $target $now 0 $head]
  }
  estimate_parasitics -placement

  # Climb again where a cell is still late, moving its tap buffer up a level
  for {set round 1} {$climb && $round <= $clock_pad_rounds} {incr round} {
    set climbed 0
    dict for {name entry} $state {
      lassign $entry cell target before pads head
      if {$head eq $cell || [mean_arrival [clock_sinks [clock_output $cell]]] <= $target + $clock_lead_tolerance} {
        continue
      }
      set input [clock_input $head]
      set upper [tree_input [$input getNet]]
      if {$upper eq ""} {
        continue
      }
      set beside [[net_driver [$input getNet]] getInst]
      $input disconnect
      $input connect [$upper getNet]
      $head setLocation {*}[$beside getLocation]
      incr climbed
    }
    if {$climbed == 0} {
      break
    }
    estimate_parasitics -placement
  }

  # Pad the cells that came out early
  for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set added [dict create]
    dict for {name entry} $state {
      lassign $entry cell target before pads head
      set arrival [mean_arrival [clock_sinks [clock_output $cell]]]
      if {$arrival >= $target} {
        continue
      }
      set pad [clock_pad [clock_input $cell] [$cell getLocation]]
      dict set added $name [list $pad [clock_output $pad] $arrival]
    }
    if {[dict size $added] == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {name change} $added {
      lassign $change pad pad_net arrival
      lassign [dict get $state $name] cell target before pads head
      set padded [mean_arrival [clock_sinks [clock_output $cell]]]
      if {abs($padded - $target) < abs($arrival - $target)} {
        dict set state $name [list $cell $target $before [expr {$pads + 1}] $head]
        continue
      }
      set input [clock_input $cell]
      set upper [[$pad findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $input connect $upper
    }
    estimate_parasitics -placement
  }
  dict for {name entry} $state {
    lassign $entry cell target before pads head
    puts [format "clock tree: %s aimed at %.1f ps, from %.1f to %.1f ps, %d clock buffers in front" \
      $name $target $before [mean_arrival [clock_sinks [clock_output $cell]]] $pads]
  }
}

# Highest tree cells whose whole fan-out lies in a register group
proc group_drivers {registers} {
  set members [dict create]
  foreach inst $registers {
    dict set members [$inst getName] 1
  }
  set drivers [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    set top ""
    while {$net ne "" && $net ne "NULL"} {
      set inside 1
      foreach sink [clock_sinks $net] {
        if {![dict exists $members [[$sink getInst] getName]]} {
          set inside 0
          break
        }
      }
      set driver [net_driver $net]
      if {!$inside || $driver eq "" || [is_port $driver]} {
        break
      }
      set cell [$driver getInst]
      if {![is_pass_cell [$cell getMaster]] && ![is_clock_gate [$cell getMaster]]} {
        break
      }
      set top $cell
      set net [[clock_input $cell] getNet]
    }
    if {$top ne ""} {
      dict set drivers [$top getName] $top
    }
  }
  return [dict values $drivers]
}

# Registers that take their data straight from a lane align register
proc lane_align_captures {} {
  set captures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    set source [data_source [$inst findITerm D]]
    if {$source ne "" && ![is_port $source] && [is_register [[$source getInst] getMaster]]
        && [string match *u_lane_align* [[$source getInst] getName]]
        && ![string match *u_lane_align* [$inst getName]]} {
      lappend captures $inst
    }
  }
  return $captures
}

proc launch_arrival {sinks} {
  set sources {}
  foreach iterm $sinks {
    set source [[data_source [[$iterm getInst] findITerm D]] getInst]
    lappend sources [$source findITerm CLK]
  }
  return [mean_arrival [lsort -unique $sources]]
}

# Keep every early sink within the spread budget of the latest register,
# because the skew limit counts the real arrivals
estimate_parasitics -placement
set latest_arrival [tcl::mathfunc::max {*}[lmap iterm [core_registers] {pin_arrival $iterm}]]
set clock_floor [expr {$latest_arrival - $clock_spread_budget}]
puts [format "clock tree: latest register at %.1f ps, early sinks kept after %.1f ps" $latest_arrival $clock_floor]

# Feed each memory from a clock buffer of its own at its clock pins, first on
# the leaf nearest to it, then hung earlier by the lead. On a leaf of its
# own, the memory's 25 fF clock pin and its wire made it late by some 40 ps,
# and every memory input asks for 50 ps of hold.
estimate_parasitics -placement
set memory_clock_master [find_master $memory_clock_buffer]
set memory_index 0
set aims [dict create]
foreach memory_name [lsort [dict keys $memory_clocks]] {
  set pins [lmap pair [dict get $memory_clocks $memory_name] {lindex $pair 0}]
  set old_net [lindex [dict get $memory_clocks $memory_name] 0 1]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Nearest leaf below the memory's old clock net
  set leaf ""
  set best_distance 0
  foreach candidate [clock_leaf_nets $old_net] {
    lassign [center [[net_driver $candidate] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $candidate
      set best_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "no register tree below [$old_net getName] for $memory_name"
  }

  # Drive the memory's clock pins from a new buffer at the pins, on the
  # net above the leaf
  set name memory_clock_buffer_$memory_index
  set buffer [odb::dbInst_create $block $memory_clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[clock_input [[net_driver $leaf] getInst]] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  dict set aims $name [list $buffer [expr {[driver_arrival $leaf] - $memory_clock_lead}]]
  puts [format "clock tree: %s clocked by %s, aimed %.0f ps before its nearest leaf at %.1f ps" \
    $memory_name $name $memory_clock_lead [driver_arrival $leaf]]
  incr memory_index
}

# Clock the deskew holding registers early, through their clock gates,
# against the lane align registers that launch their data, as the
# specification's clock section explains
set holding [lane_align_captures]
foreach cell [group_drivers $holding] {
  set target [expr {[launch_arrival [clock_sinks [clock_output $cell]]] - $clock_lead_holding}]
  dict set aims [$cell getName] [list $cell $target]
}
lead_cells $aims

# Clock the pass-through west registers early, on a tree of their own,
# against the mean arrival of the others
estimate_parasitics -placement
set core_mean [mean_arrival [core_registers]]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[is_pass_cell [[$iterm getInst] getMaster]]} {
    set top_net [clock_output [$iterm getInst]]
  }
}
[$west_root findITerm A] connect $top_net
clock_tree_synthesis -clk_nets [list [$west_net getName]] -root_buf $clock_branch_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[hook_options clock_tree]

# Hang the west tree's root on the tree net that passes within reach of it
# and comes latest without passing the aim, so that no long wire from the
# middle of the die sets its arrival: at the fast corner a wire's delay
# does not shrink as the cells' delays do
estimate_parasitics -placement
set west_input [$west_root findITerm A]
set west_delay [expr {[mean_arrival [clock_sinks $west_net]] - [pin_arrival $west_input]}]
set wanted [expr {$core_mean - $clock_lead_west - $west_delay}]
set queue [list $top_net]
set seen [dict create]
set tap $top_net
set tap_arrival -1e9
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net] || $net eq $west_net} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst ne $west_root && [distance $inst $west_root] <= $clock_branch_reach} {
      set arrival [expr {[pin_arrival $iterm] + $clock_tap_wire * [distance $inst $west_root]}]
      if {$arrival <= $wanted && $arrival > $tap_arrival} {
        set tap $net
        set tap_arrival $arrival
      }
    }
    if {[is_pass_cell [$inst getMaster]] && ![string match *INV* [[$inst getMaster] getName]]} {
      lappend queue [clock_output $inst]
    }
  }
}
puts [format "clock tree: west tree root on %s, its own delay %.1f ps" [$tap getName] $west_delay]

# Move the west tree's root beside the tap's driver, so that it drives the
# long wire to the west edge. Hung on the tap net itself, that wire slowed the
# root net and made every other sink late.
$west_input disconnect
$west_input connect $tap
$west_root setLocation {*}[[[net_driver $tap] getInst] getLocation]
estimate_parasitics -placement
dict set aims [$west_root getName] [list $west_root [expr {$core_mean - $clock_lead_west}]]
lead_cells [dict create [$west_root getName] [dict get $aims [$west_root getName]]]

# Pad again every group that the leads left too early, against the latest
# register as it now stands
estimate_parasitics -placement
set latest_arrival [tcl::mathfunc::max {*}[lmap iterm [core_registers] {pin_arrival $iterm}]]
set clock_floor [expr {$latest_arrival - $clock_spread_budget}]
puts [format "clock tree: latest register now at %.1f ps, early sinks kept after %.1f ps" $latest_arrival $clock_floor]
lead_cells $aims 0

# Report the groups and the memories on the new tree
set arrivals [lmap iterm [core_registers] {pin_arrival $iterm}]
puts [format "clock tree: core_clk registers mean %.1f ps, %.1f to %.1f ps" [mean_arrival [core_registers]] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach {group registers} [list pass_through_west $west holding $holding] {
  set arrivals [lmap inst $registers {pin_arrival [$inst findITerm CLK]}]
  puts [format "clock tree: %s, %d registers, mean %.1f ps, %.1f to %.1f ps" $group [llength $registers] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach memory_name [lsort [dict keys $memory_clocks]] {
  puts [format "clock tree: %s at %.1f ps" $memory_name [pin_arrival [lindex [dict get $memory_clocks $memory_name] 0 0]]]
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
