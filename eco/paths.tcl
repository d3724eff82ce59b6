# Slack through each net of the ECO

source [file join $::env(FLOW_DIR) common.tcl]

set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set net_file $::env(PATHS_NETS)
set out_file $::env(PATHS_OUT)

# Load the layout with both corners and both modes, on its extraction
read_db $database
foreach corner {SS FF} {
  read_liberties $corner
}
set_wire_values
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints
read_spef $spef

# Nets of the change list that this layout has
set names {}
set input [open $net_file]
while {[gets $input line] >= 0} {
  if {[regexp {^net (new|changed) (\S+)} $line -> kind name]} {
    lappend names $name
  }
}
close $input
set block [ord::get_db_block]

proc worst {delay scenes net} {
  set paths [find_timing_paths -path_delay $delay -through $net -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Worst setup at SS and hold at FF through each net, plain and with the estimate
set output [open $out_file w]
puts $output "net\treading\tsetup_func_ss\tsetup_shift_ss\thold_func_ff\thold_shift_ff"
set present 0
foreach reading {no_crosstalk crosstalk} {
  run_hook $reading
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $net] == 0} {
      continue
    }
    incr present
    puts $output [join [list $name $reading [worst max func_slow $net] [worst max shift_slow $net] \
      [worst min func_fast $net] [worst min shift_fast $net]] \t]
  }
}
close $output
puts "eco paths: [expr {$present / 2}] nets of [llength $names] timed in $database"
