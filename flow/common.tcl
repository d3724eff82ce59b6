# Libraries and stage files

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/netlist.tcl

# Inputs and outputs, relative to the checkout
proc flow_path {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set netlist_file [flow_path NETLIST build/$top_module/synth/synth.v]
set sdc_file [flow_path SDC constraints/func.sdc]
set shift_sdc_file [flow_path SHIFT_SDC constraints/shift.sdc]
set pnr_dir [flow_path PNR_DIR build/$top_module/pnr]
set report_dir $pnr_dir/reports

# Technology, cell and macro views
proc lef_files {} {
  global platform_dir vt_flavors regfile_master payload_master tag_master
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master [list $regfile_master $payload_master $tag_master] {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

# Liberty of one corner: SS is the slow corner, FF the fast one
proc liberty_files {corner} {
  global platform_dir vt_flavors regfile_master payload_master tag_master
  set files {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }

  # The memories have a typical view only
  foreach master [list $regfile_master $payload_master $tag_master] {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc read_lefs {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

proc read_liberties {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Wire values, with the strap layers that the platform leaves without resistance
proc set_wire_values {} {
  global platform_dir m8_resistance m9_resistance
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Cells that repairs may not choose
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Stage files: the database for the next stage, DEF for other tools
proc save_stage {name} {
  global pnr_dir
  file mkdir $pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
  puts "stage file: $pnr_dir/$name.odb"
}

# Load a stage file with the Liberty of the given corners
proc load_stage {name {corners SS}} {
  global pnr_dir
  read_db $pnr_dir/$name.odb
  set read {}
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  set_wire_values
  set_repair_cells
}

# Both modes at both corners, each mode with its own constraints; the slow
# corner is SS and the fast one FF
proc read_modes {} {
  global sdc_file shift_sdc_file scan_enable_port
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file

  # Leave the scan enable free, so that the repairs see the slew of its tree;
  # held constant, its nets are not timed at all. Sign-off holds it in each mode.
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
  }
  set_mode func
}

proc define_scenes {} {
  foreach mode {func shift} {
    foreach {scene corner} {slow SS fast FF} {
      define_scene ${mode}_$scene -mode $mode -liberty [liberty_files $corner]
    }
  }
}

# Tool-specific additions come from the file that PNR_HOOKS names
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[llength [info commands hook_$name]] > 0} {
    puts "hook: $name"
    hook_$name
  }
}

# Options that a hook adds to a command, none without the hook
proc hook_options {name} {
  if {[llength [info commands hook_$name]] > 0} {
    return [hook_$name]
  }
  return {}
}
