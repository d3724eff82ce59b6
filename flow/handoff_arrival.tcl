# Clock arrivals for the stand-alone constraints

source [file join [file dirname [info script]] common.tcl]
set handoff_dir [flow_path HANDOFF_DIR [file dirname $pnr_dir]/handoff]
set work_dir $handoff_dir/work
set mode $::env(MODE)
set corner $::env(CORNER)
set spef_file $handoff_dir/${top_module}_$corner.spef

# Load the netlist and one corner
# The kit's Liberty has timing groups on output ports, which the timer notes
# once for each group.
suppress_message STA 1212
read_lefs

# Read the clock gate copies in place of the kit's files
foreach path [liberty_files $corner] {
  set copy $handoff_dir/work/liberty/[file tail $path]
  if {[file exists $copy]} {
    set path $copy
  }
  read_liberty $path
}

read_verilog $handoff_dir/$top_module.v
link_design $top_module
read_spef $spef_file

# Read the mode's own constraints with the built tree
# The SPEF is read again after them because the helper's arrivals leave the
# reduced wire models of the first reading in place.
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
read_spef $spef_file

# Record each clock's reference register and its early and late arrival
set arrivals [open $work_dir/arrival_${mode}_$corner.txt w]
puts $arrivals "# clock reference_pin early late mean"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "handoff: $name has no reference register at $corner"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $name]
  puts $arrivals [list $name [get_full_name $pin] $early $late $mean]
  puts [format "handoff: %s %s %s reference %s early %.1f late %.1f mean %.1f ps" \
    $mode $corner $name [get_full_name $pin] $early $late $mean]
}
close $arrivals
