# Spare-cell ECO: final views

source [file join $::env(FLOW_DIR) common.tcl]

set start_chains $::env(ECO_CHAINS)
set change_file $::env(ECO_CHANGE)
source $change_file

# Load the routed ECO with both corners and both modes
load_stage eco_2_routed {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints
set block [ord::get_db_block]

# Every supply pin of the used spares stays joined
global_connect
check_placement
save_stage eco_3_final
file copy -force $pnr_dir/eco_3_final.def $pnr_dir/final.def
file copy -force $pnr_dir/eco_3_final.odb $pnr_dir/5_final.odb
write_verilog $pnr_dir/final.v

# Chain list with the new register after its neighbour in the chain
lassign $eco_chain chain_number chain_before chain_after
set register ""
foreach gate $eco_gates {
  lassign $gate name kind pins output role between group rename
  if {$kind eq "DFFHQN"} {
    lappend register $rename
  }
}
if {[llength $register] != 1 || [$block findInst [lindex $register 0]] eq "NULL"} {
  error "eco: the change's register $register is not in the layout"
}
set register [lindex $register 0]
set input [open $start_chains]
set output [open $pnr_dir/scan_chains.txt w]
set current ""
set inserted 0
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) registers} $line -> number clock count]} {
    set current $number
    if {$number == $chain_number} {
      set line "chain $number $clock [expr {$count + 1}] registers"
    }
    puts $output $line
    continue
  }
  puts $output $line
  if {$current == $chain_number && [string map {\\ {}} [string trim $line]] eq $chain_before} {
    puts $output "  $register"
    incr inserted
  }
}
close $input
close $output
if {$inserted != 1} {
  error "eco: $chain_before not found once in chain $chain_number"
}
puts "eco: $register joins chain $chain_number after $chain_before"

# Extract the wires for the reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/eco_3_final.spef
file copy -force $pnr_dir/eco_3_final.spef $pnr_dir/5_final.spef
read_spef $pnr_dir/eco_3_final.spef
set report_stage eco
source $flow_dir/reports.tcl
