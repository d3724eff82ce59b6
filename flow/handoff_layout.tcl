# Hand-off views of the layout

source [file join [file dirname [info script]] common.tcl]
set handoff_dir [flow_path HANDOFF_DIR [file dirname $pnr_dir]/handoff]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Load the routed database
read_db $pnr_dir/5_final.odb
set_wire_values
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "handoff: [llength [$block getInsts]] instances in [$block getName]"

# Supply pins on M8 as well as M9
# The grid's straps have pin shapes on M9 only. Give the supply terminals
# every M8 shape of their nets too, in this session only, so that the abstract
# offers M8 to the top and needs no obstruction there.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set terminal [$block findBTerm $net_name]
  set pin [odb::dbBPin_create $terminal]
  set shapes 0
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr shapes
    }
  }
  $pin setPlacementStatus FIRM
  puts "handoff: $net_name pin shapes on M8, $shapes"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $work_dir/abstract_full.lef

# List the pin order
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $work_dir/pin_order.tsv w]
puts $table "port\tedge\tlayer\tposition\twidth\tlength"
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      set gaps [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        set width [expr {[$box getDY] / double($unit)}]
        set length [expr {[$box getDX] / double($unit)}]
      } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set width [expr {[$box getDX] / double($unit)}]
        set length [expr {[$box getDY] / double($unit)}]
      }
      puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" [$terminal getName] $edge \
        [[$box getTechLayer] getName] $position $width $length]
    }
  }
}
close $table

# Write both netlists
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] \
      || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$top_module.v
write_verilog -include_pwr_gnd $handoff_dir/${top_module}_physical.v

# Extract the wires
# The kit has one set of extraction rules, so one file serves every corner.
# The views carry sign-off's own extraction instead when it timed this layout.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/${top_module}_extracted.spef
puts "handoff: layout views written to $handoff_dir"
