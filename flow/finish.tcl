# Fill and final views of the slice

source [file join [file dirname [info script]] common.tcl]

# Load the routed design after the hold ECO, with both corners and both modes
load_stage 4_eco {SS FF}
set ::clock_tree_built 1
read_modes
define_scenes
run_hook constraints

# Fill the rows and join every supply pin
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_final
file copy -force $pnr_dir/5_final.def $pnr_dir/final.def

# List every scan chain from its input port, register by register, following
# each shift input through buffers and inverters, for the shift simulation
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_pass_cell [$inst getMaster]]} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set chain_file [open $pnr_dir/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set registers {}
    set next [next_in_chain [[$block findBTerm scan_in\[$chain\]] getNet]]
    while {$next ne "" && [llength $registers] < 100000} {
      lappend registers [$next getName]
      set next [next_in_chain [[$next findITerm QN] getNet]]
    }
    puts $chain_file "chain $chain $clock [llength $registers] registers"
    foreach name $registers {
      puts $chain_file "  $name"
    }
    puts "scan: chain $chain on $clock, [llength $registers] registers"
  }
}
close $chain_file

# Extract the wires for the reports and the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_final.spef
read_spef $pnr_dir/5_final.spef
set report_stage final
source $flow_dir/reports.tcl
