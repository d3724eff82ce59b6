# Crabapple-CTX synthesis

# Arguments from tools.mk
lassign $argv top file_list sdc_file out_dir threads
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
puts "synth: $top from $file_list with $sdc_file into $out_dir"

# Slow corner Liberty, where the first flavor gives the flip-flops
set flavors {R L}
if {[info exists ::env(SYNTH_FLAVORS)] && $::env(SYNTH_FLAVORS) ne ""} {
  set flavors $::env(SYNTH_FLAVORS)
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
read_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $flavors 0]VT_SS_nldm_220123.lib
foreach flavor $flavors {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_211120.lib.gz
  }
}

# Memories last, since the first library sets the units
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Wires of the process for the layout estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Bar the cells that the layout may not use, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep every register under its source name and polarity for the equivalence check
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in the order of the file list
set files {}
set list [open $file_list]
foreach name [split [read $list] \n] {
  if {$name ne ""} {
    lappend files $name
  }
}
close $list
read_rtl -top $top -ignore_assertions {*}$files

# Build against the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/worst_ends.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt
report_check_types > $out_dir/limits.txt

# Worst setup slack of each clock
set summary [open $out_dir/clock_slack.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to $clock -path_count 1 > $out_dir/worst_$name.txt
  set report [open $out_dir/worst_$name.txt]
  set text [read $report]
  close $report
  set slack none
  regexp {slack ([-0-9.]+)} $text -> slack
  puts $summary "$name $slack"
  puts "synth: worst setup slack of $name is $slack"
}
close $summary

# Netlist and register record
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
puts "synth: wrote $out_dir/synth.v"
