# Timing with the crosstalk estimate at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set scene_names {SS slow TT typical FF fast}
if {![dict exists $scene_names $corner]} {
  error "crosstalk: unknown corner $corner, expected one of [dict keys $scene_names]"
}
set scene_name [dict get $scene_names $corner]
set database [flow_path ODB $pnr_dir/5_final.odb]
set spef [flow_path SPEF $pnr_dir/5_final.spef]
set out_dir [flow_path REPORT_DIR $report_dir/crosstalk]
file mkdir $out_dir

# Load one corner only, as sign-off times it
read_db $database
read_liberties $corner
set_wire_values
set_repair_cells
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
  define_scene ${mode}_$scene_name -mode $mode -liberty [liberty_files $corner]
}
read_spef $spef

# Read the constraints again on the extracted wires. Port budgets count from
# the mean clock arrival, and read before the scenes and the SPEF they took
# another reference register than sign-off at every corner.
read_modes
run_hook constraints
puts "crosstalk: $database at $corner with $spef"

foreach hook {crosstalk no_crosstalk} {
  if {[llength [info commands hook_$hook]] == 0} {
    error "crosstalk: no $hook timing hook"
  }
}

# Nets of a path's data part, from its start to its end
proc data_nets {path_end} {
  set nets {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

proc slack_of {path_end} {
  format %.1f [get_property $path_end slack]
}

# Input ports whose paths end at a register: all but the clocks and the scan enable
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne $scan_enable_port} {
    lappend inputs $port
  }
}

# Worst setup and hold of each mode, and the worst ends, with and without the estimate
set table [open $out_dir/crosstalk_$corner.tsv w]
puts $table [join {kind mode corner reading slack count endpoint startpoint plain_slack nets} \t]
foreach mode {func shift} {
  set scene ${mode}_$scene_name
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]

    # Worst slack and number of misses in each reading
    foreach reading {no_crosstalk crosstalk} {
      run_hook $reading
      set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      puts $table [join [list worst_$check $mode $corner $reading [slack_of $worst] [llength $ends] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]] {} {}] \t]
      puts "crosstalk: $mode $corner $check $reading worst [slack_of $worst] ps, [llength $ends] misses"
    }

    # Every setup end under the class limit with the estimate, with its plain slack
    if {$check eq "setup"} {
      run_hook crosstalk
      set listed [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $crosstalk_class_limit]
      set rows {}
      foreach end $listed {
        lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
          [slack_of $end]]
      }
      set plain [dict create]
      if {[llength $rows] > 0} {
        run_hook no_crosstalk
        foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max $crosstalk_plain_limit] {
          dict set plain [get_full_name [get_property $end endpoint]] [slack_of $end]
        }
      }
      set list [open $out_dir/ends_${mode}_$corner.tsv w]
      puts $list [join {endpoint startpoint slack plain_slack} \t]
      foreach row $rows {
        lassign $row endpoint startpoint slack
        set plain_slack [expr {[dict exists $plain $endpoint] ? [dict get $plain $endpoint] : "over"}]
        puts $list [join [list $endpoint $startpoint $slack $plain_slack] \t]
      }
      close $list
    }

    # Worst hold from the input ports with the estimate, and its ten worst ends
    if {$check eq "hold"} {
      run_hook crosstalk
      set ends [find_timing_paths -path_delay min -from $inputs -scenes $scene -sort_by_slack \
        -group_path_count $report_path_count -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "crosstalk: no hold path from the input ports in $scene"
      }
      foreach end $ends {
        puts $table [join [list port_hold $mode $corner crosstalk [slack_of $end] 1 \
          [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] {} {}] \t]
      }
      puts "crosstalk: $mode $corner hold from the input ports with the estimate [slack_of [lindex $ends 0]] ps"
    }

    # Ten worst ends with the estimate, and each one's slack without it
    run_hook crosstalk
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      -group_path_count $report_path_count -endpoint_path_count 1]
    set rows {}
    foreach end [lrange $ends 0 [expr {$report_path_count - 1}]] {
      set endpoint [get_full_name [get_property $end endpoint]]
      lappend rows [list $endpoint [get_full_name [get_property $end startpoint]] [slack_of $end] [data_nets $end]]
    }
    run_hook no_crosstalk
    foreach row $rows {
      lassign $row endpoint startpoint slack nets
      set target [get_pins -quiet $endpoint]
      if {$target eq ""} {
        set target [get_ports $endpoint]
      }
      set plain [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $target -sort_by_slack] 0]
      puts $table [join [list $check $mode $corner crosstalk $slack 1 $endpoint $startpoint [slack_of $plain] \
        [join $nets " "]] \t]
    }
  }
}
close $table

# Paths of the worst setup and hold with the estimate
run_hook crosstalk
foreach mode {func shift} {
  set scene ${mode}_$scene_name
  tee -file $out_dir/worst_paths_${mode}_$corner.rpt -quiet \
    [list report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {slew cap} -digits 1]
  tee -file $out_dir/worst_paths_${mode}_$corner.rpt -append -quiet \
    [list report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {slew cap} -digits 1]
}
puts "crosstalk: $out_dir/crosstalk_$corner.tsv written"
