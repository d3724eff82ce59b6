# Placement of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the floorplan and the constraints
load_stage 1_floorplan
tee -variable constraint_log [list read_sdc $sdc_file]
run_hook constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep each pass-through stage in a strip beside its own pins, the first at
# the west edge and the second at the east edge, so that the bus runs between
# them. Left free, the placer draws both stages to the middle of the die, and
# the wires from the pins then cross the staging memories.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [expr {round($pass_strip_width * [$block getDbUnitsPerMicron])}]
foreach {bus side} {pt_in west pt_out east} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$side eq "west"} {
    set left [$core xMin]
    set right [expr {$left + $strip}]
  } else {
    set right [$core xMax]
    set left [expr {$right - $strip}]
  }
  set region [odb::dbRegion_create $block pass_$side]
  odb::dbBox_create $region $left $low $right $high
  $region setRegionType INCLUSIVE
  set registers [bus_registers $bus]
  foreach register $registers {
    $region addInst $register
  }
  puts "place: [llength $registers] registers of $bus kept at the $side edge"
}

# Give every switching port a buffer of its own
buffer_ports -inputs -outputs

# Place once by wire length, to order the scan chains by place
global_placement -density $place_density -random_seed $place_seed
save_stage 2_1_global

source $flow_dir/scan_stitch.tcl
global_connect
save_stage 2_2_chains

# Place again, timing-driven, from those places
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
save_stage 2_3_timed

# Add the spare cells, after the chains so that no chain takes their flip-flops
source $flow_dir/spares.tcl

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
save_stage 2_4_repaired

# Legalize, then lock the spares where they land. No later placement may
# move them, so that a metal-only fix finds each one where this stage left it.
detailed_placement
set locked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "place: $locked spare cells locked"

# Repair setup against the constraints on the legal places
repair_timing -setup
save_stage 2_5_setup

# Legalize the repairs
detailed_placement
improve_placement
check_placement
global_connect
save_stage 2_placed

# Checks and reports
source $flow_dir/checks.tcl
estimate_parasitics -placement
set report_stage place
source $flow_dir/reports.tcl
