# Layout timing at one corner

# Report a check that cannot go on and stop with a failure
proc stop_check {message} {
  puts "$::check_name: cannot run, $message"
  puts "$::check_name: FAIL"
  exit 1
}

proc input_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path [file normalize $::env($variable)]
  } else {
    set path [file normalize [file join $::project_dir $default]]
  }
  if {![file readable $path]} {
    stop_check "$variable file $path is missing"
  }
  return $path
}

proc kit_file {path} {
  if {![file readable $path]} {
    stop_check "kit file $path is missing"
  }
  return $path
}

proc optional_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  set path [file normalize $::env($variable)]
  if {![file readable $path]} {
    stop_check "$variable file $path is missing"
  }
  return $path
}

# Run each corner in a session of its own, since a pin's slew and arrival
# properties take the worst over every loaded corner
proc run_corners {script corners} {
  set failed {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    puts "$::check_name: corner $corner"
    if {[catch {exec openroad -exit $script >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  unset ::env(CORNER)
  if {[llength $failed] > 0} {
    puts "$::check_name: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "$::check_name: PASS at [join $corners {, }]"
  exit 0
}

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Without a corner, run the calling script once for each corner
if {![info exists ::env(CORNER)]} {
  run_corners $main_script $corners
}

if {![info exists ::env(FLOW_HOME)]} {
  stop_check "FLOW_HOME is not set"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
  stop_check "unknown corner $corner"
}

# Inputs
set def_file [input_file DEF build/ctx_top/pnr/final.def]
set sdc_file [input_file SDC constraints/func.sdc]
set spef_file [optional_file SPEF_$corner]
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set flavors {R L SL}

# Keep the Liberty readers' notes on the kit's tables out of the log
suppress_message STA 1212
suppress_message STA 1140

# Crossing clocks have no common period, which the timer notes at each search
suppress_message STA 1010

# Read the technology, cells and memories
read_lef [kit_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $flavors {
  read_lef [kit_file $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [kit_file $platform_dir/lef/$macro.lef]
}

# Read the corner's Liberty; the memories have a typical view only
set lib_dir $platform_dir/lib/NLDM
foreach flavor $flavors {
  set vt ${flavor}VT
  read_liberty [kit_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  read_liberty [kit_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  foreach group {AO OA SIMPLE} {
    read_liberty [kit_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
}
foreach macro $macros {
  read_liberty [kit_file $lib_dir/$macro.lib]
}

# Read the layout
puts "$check_name: reading $def_file"
if {[catch {read_def $def_file} message]} {
  stop_check "the DEF can't be read ($message)"
}
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  stop_check "$unplaced instances of the layout are not placed"
}
puts "$check_name: [llength [$block getInsts]] instances, corner $corner"

# A pin that drives many register clock pins directly has no clock tree yet
set untreed_clocks {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {$clock_pins > 64} {
    lappend untreed_clocks "[$port getName] ($clock_pins clock pins)"
  }
}

# Read the constraints, with the clocks propagated through the tree once there is one
set ::clock_tree_built [expr {[llength $untreed_clocks] == 0}]
cd $project_dir
if {[catch {read_sdc $sdc_file} message]} {
  stop_check "the SDC can't be read ($message)"
}
if {[llength [all_clocks]] == 0} {
  stop_check "the SDC defines no clock"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "$check_name: note, the layout has no clock tree at [join $untreed_clocks {, }], so the clocks are ideal"
}

# Parasitics from the SPEF, else estimated from the placement
if {$spef_file ne ""} {
  puts "$check_name: parasitics from $spef_file"
  if {[catch {read_spef $spef_file} message]} {
    stop_check "the SPEF can't be read ($message)"
  }
} else {
  puts "$check_name: parasitics estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
