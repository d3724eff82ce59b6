# Hand-off views read back

source [file join [file dirname [info script]] common.tcl]
set handoff_dir [flow_path HANDOFF_DIR [file dirname $pnr_dir]/handoff]
set view $::env(VIEW)

switch $view {
  abstract_SS - abstract_FF {
    # Read the abstract and one model with the kit's technology
    set corner [string range $view end-1 end]
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $handoff_dir/$top_module.lef
    read_liberty $handoff_dir/${top_module}_$corner.lib
    set master [[ord::get_db] findMaster $top_module]
    puts "handoff check: $top_module [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
    set cell [get_lib_cells ${top_module}_$corner/$top_module]
    puts "handoff check: model ${top_module}_$corner has [llength [get_lib_pins -of_objects $cell]] pins"
  }
  func_SS - func_TT - func_FF - shift_SS - shift_TT - shift_FF {
    # Time the netlist with one mode's constraints and the SPEF of their corner
    # The kit's Liberty has timing groups on output ports, which the timer
    # notes once for each group.
    lassign [split $view _] mode corner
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
    read_sdc $handoff_dir/${top_module}_$view.sdc
    read_spef $handoff_dir/${top_module}_$corner.spef

    # Check recovery, removal and clock gating too
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Report the worst slacks and the paths behind them
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_checks -path_delay max -format full_clock_expanded -digits 3
    report_checks -path_delay min -format full_clock_expanded -digits 3
    puts [format "handoff check: %s %s setup %.3f hold %.3f ps" $mode $corner $setup $hold]
  }
  physical {
    # Link the netlist with fill and taps, and the FF SPEF against it
    # Fill cells have a layout view and no timing view, which the linker notes
    # once for each of them, so that one note is kept out of the log.
    suppress_message ORD 2011
    read_lefs
    read_liberties FF
    read_verilog $handoff_dir/${top_module}_physical.v
    link_design $top_module
    read_spef $handoff_dir/${top_module}_FF.spef
    puts "handoff check: [llength [get_cells *]] instances with fill and taps"
  }
  database {
    # Read the routed database
    read_db $handoff_dir/$top_module.odb
    puts "handoff check: [llength [[ord::get_db_block] getInsts]] instances in the database"
  }
  default {
    error "unknown view $view"
  }
}
puts "handoff check: $view read"
