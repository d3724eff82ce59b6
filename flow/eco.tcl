# Hold ECO with the crosstalk estimate

source [file join [file dirname [info script]] common.tcl]

# Load the routed design with both corners and both modes
load_stage 4_routed {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints
file mkdir $report_dir/eco

# Time with the router's coupling estimate on top of sign-off's reading
# Sign-off times without crosstalk. The estimate reads late edges on long
# coupled nets later at SS and early edges sooner at FF, so both setup and
# hold are repaired against it here.
foreach hook {crosstalk crosstalk_setup} {
  if {[llength [info commands hook_$hook]] == 0} {
    error "eco: no $hook timing hook"
  }
}
run_hook crosstalk

# Extract the routed wires, and read them back for both corners
proc extract_routed {name} {
  global platform_dir report_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/eco/$name.spef
  read_spef $report_dir/eco/$name.spef
}

# Input ports whose paths end at a register: all but the clocks and the scan enable
proc port_inputs {} {
  global scan_enable_port
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $scan_enable_port} {
      lappend ports $port
    }
  }
  return $ports
}

# Worst slack of each scene, with and without the coupling estimate, and the
# worst hold from the input ports
proc eco_slacks {tag} {
  global report_dir
  set file [open $report_dir/eco/slack.rpt a]
  set inputs [port_inputs]
  foreach reading {crosstalk no_crosstalk} {
    run_hook $reading
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
      set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
      set port_hold [lindex [find_timing_paths -path_delay min -from $inputs -scenes $scene -sort_by_slack] 0]
      set setup_misses [llength [find_timing_paths -path_delay max -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      set hold_misses [llength [find_timing_paths -path_delay min -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      set line [format "%-8s %-12s %-12s setup %8.1f misses %5d hold %8.1f misses %5d port hold %8.1f" \
        $tag $reading $scene [get_property $setup slack] $setup_misses [get_property $hold slack] $hold_misses \
        [get_property $port_hold slack]]
      puts $file $line
      puts "eco: $line"
    }
  }
  run_hook crosstalk
  close $file
}

# Give the first register behind each input port the hold that flat timing
# at the top takes from a block, with the estimate at FF: a delay cell in
# front of each such register input that reads under the margin, in rounds
proc pad_port_hold {} {
  global eco_port_hold_margin eco_port_hold_rounds hold_cells
  set inputs [port_inputs]
  set padded 0
  for {set round 1} {$round <= $eco_port_hold_rounds} {incr round} {
    set pins [dict create]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      if {![string match *_fast $scene]} {
        continue
      }
      foreach end [find_timing_paths -path_delay min -from $inputs -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_port_hold_margin] {
        set pin [get_pins -quiet [get_full_name [get_property $end endpoint]]]
        if {$pin ne ""} {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name pin} $pins {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name port_hold -net_name port_hold
    }
    incr padded [dict size $pins]
    puts "eco: port hold round $round, [dict size $pins] register inputs under $eco_port_hold_margin ps padded"
  }
  return $padded
}

file delete -force $report_dir/eco/slack.rpt
extract_routed before
eco_slacks before

# A cell that changes only its threshold voltage keeps its wires, since the
# kit draws each voltage alike
proc footprint {inst} {
  return [list [$inst getLocation] [lindex [cell_base [[$inst getMaster] getName]] 0]]
}

# One round of repair on the routed design: setup against the estimate,
# then, in the first round, the slack beyond that to power and area by
# higher threshold voltages and smaller cells, and setup again where that
# went too far; hold against the estimate and the input ports' hold; then
# place the new cells and route the changed nets
proc eco_round {round recover} {
  global hold_cells eco_setup_margin eco_hold_margin eco_buffer_percent recover_power_percent
  global report_dir signal_layers
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [footprint $inst]
  }

  global_route -start_incremental
  run_hook crosstalk_setup
  repair_timing -setup -setup_margin $eco_setup_margin
  if {$recover} {
    run_hook crosstalk
    repair_timing -recover_power $recover_power_percent
    run_hook crosstalk_setup
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  run_hook crosstalk
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
  pad_port_hold
  set_dont_use $hold_cells

  # Place only the new cells, with every other cell held
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Check that the spares kept their locks. The loop above frees only the
  # cells that it locked, and a freed spare would move in the next round.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      error "eco: spare [$inst getName] is [$inst getPlacementStatus], not LOCKED"
    }
  }

  # Take off the wires of every net whose pins were added, moved or resized
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [footprint $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $places]}] cells added, [dict size $touched] nets to route again"

  # Route the changed nets
  global_route -end_incremental -congestion_report_file $report_dir/eco/congestion.rpt
  global_connect
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report_dir/eco/drc.rpt
  extract_routed round$round
}

# Repair in rounds while setup with the estimate misses at the slow corner
eco_round 1 1
for {set round 2} {$round <= $eco_rounds} {incr round} {
  run_hook crosstalk
  set worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
    expr {[string match *_slow [$scene name]] ? [sta::worst_slack -max -scene [$scene name]] : 1e9}
  }]]
  puts [format "eco: worst setup with the estimate at SS after round %d: %.1f ps" [expr {$round - 1}] $worst]
  if {$worst >= 0} {
    break
  }
  eco_round $round 0
}

# Read the result on the final wires
eco_slacks after
save_stage 4_eco
