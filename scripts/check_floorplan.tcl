# Floorplan and scan check

# Targets of the specification
set target_utilization 0.54
set target_aspect 2.5
set aspect_tolerance 0.01
set placed_utilization {0.52 0.62}
set pin_channel 6.0
set tap_reach 30.0
set narrow_band 14.0
set top_signal_layer M7
set strap_layers {M8 M9}
set m9_pitch_max 40.0
set enable_fanout_max 100
set chain_targets {
  core_clk {0 15}
  rx_clk0 {16 16}
  rx_clk1 {17 17}
  rx_clk2 {18 18}
  rx_clk3 {19 19}
  mgmt_clk {20 20}
}
set memory_counts {fakeregfile_128x64 4 fakeram_256x128 2 fakeram7_256x32 1}
set spare_clusters 125
set spare_cells 2250

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/common.tcl

set failures 0
set checks 0
proc verdict {area ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "ok    $area: $message"
  } else {
    incr failures
    puts "FAIL  $area: $message"
  }
}

# Read the placed layout
set def_file [flow_path PLACED_DEF $pnr_dir/2_placed.def]
puts "check: reading $def_file"
read_lefs
read_def $def_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {$value / double($micron)}]
}

# Settings of the flow
puts "check: settings"
verdict settings [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core sized for $core_utilization of the core"
verdict settings [expr {abs($die_aspect - $target_aspect) < 1e-6}] "die aspect $die_aspect"
set layers_of_signals [lindex [split $signal_layers -] end]
set layers_of_clocks [lindex [split $clock_layers -] end]
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict settings [expr {[[$tech findLayer $layers_of_signals] getRoutingLevel] <= $top_number}] "signals up to $layers_of_signals"
verdict settings [expr {[[$tech findLayer $layers_of_clocks] getRoutingLevel] <= $top_number}] "clocks up to $layers_of_clocks"
verdict settings [expr {$m9_pitch <= $m9_pitch_max}] "M9 strap pitch $m9_pitch um"
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  verdict settings [expr {[[$tech findLayer $layer] getRoutingLevel] <= $top_number}] "pins may use $layer"
}

# Outline
puts "check: outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "die %.2f x %.2f um (east-west by north-south), aspect %.3f" $die_width $die_height $aspect]

# Utilization of cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {$area + [master_area $master]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
lassign $placed_utilization low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "cells and macros fill %.1f %% of the core (%.0f to %.0f %% allowed after repair)" \
  [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Macros: count, orientation, track, pin channel and keep-out
puts "check: macros"
set clocks [register_clocks [dict keys $chain_targets]]
set memories {}
dict for {master count} $memory_counts {
  set found [macros_of $master]
  verdict macros [expr {[llength $found] == $count}] "$count $master, found [llength $found]"
  lappend memories {*}$found
}

# Pin edge: the kit's memories have their pins on the left edge of the master
proc pin_edge {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : ([$inst getOrient] in {MY R180} ? "east" : "turned")}]
}

proc channel_box {inst width} {
  set box [$inst getBBox]
  set reach [expr {round($width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[pin_edge $inst] eq "west"} {
    return [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks {}
if {$m4_grid ne "NULL"} {
  set m4_tracks [lsort -integer -unique [$m4_grid getGridY]]
}
foreach memory $memories {
  set name [$memory getName]
  set edge [pin_edge $memory]
  verdict macros [expr {$edge ne "turned"}] "$name pins face $edge ([$memory getOrient])"

  # Pin channel inside the core and clear of other macros
  set channel [channel_box $memory $pin_channel]
  set clear [expr {[lindex $channel 0] >= [$core xMin] && [lindex $channel 2] <= [$core xMax]}]
  foreach other $memories {
    if {$other ne $memory && [overlaps $channel [inst_box $other]]} {
      set clear 0
    }
  }
  verdict macros $clear "$name has $pin_channel um clear in front of its pins"

  # Signal pins on M4 tracks
  set on_track 1
  foreach iterm [$memory getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $center] < 0} {
      set on_track 0
    }
  }
  verdict macros $on_track "$name signal pins lie on M4 tracks"

  # Rows beside the macro are either none or wide enough for taps
  set box [$memory getBBox]
  set bands [list \
    [um [expr {[$box yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$box yMax]}]] \
    [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]]]
  set tap_room 1
  foreach band $bands {
    if {$band > 0.01 && $band < $narrow_band} {
      set tap_room 0
    }
  }
  verdict macros $tap_room [format "%s is flush with the core or %.0f um from its edges (south, north, west, east: %s)" \
    $name $narrow_band [join [lmap band $bands {format %.2f $band}] ", "]]
}

# Register files: lane order west to east, pins toward the lane's logic
set lane_clocks_target {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set regfile_lanes {}
foreach regfile [macros_of fakeregfile_128x64] {
  set lane [lsearch $lane_clocks_target [nearest_clock $regfile $clocks $lane_clocks_target]]
  lappend regfile_lanes [list $lane [[$regfile getBBox] xMin] [$regfile getName]]
}
set previous_x -1
set in_order 1
foreach entry [lsort -integer -index 0 $regfile_lanes] {
  if {[lindex $entry 0] < 0 || [lindex $entry 1] <= $previous_x} {
    set in_order 0
  }
  set previous_x [lindex $entry 1]
}
verdict macros $in_order "register files stand in lane order west to east"

# Staging payload pair faces a shared channel
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [macros_of fakeram_256x128]] payload_west payload_east
if {$payload_east eq ""} {
  verdict macros 0 "no staging payload pair to face a shared channel"
} else {
  set gap [um [expr {[[$payload_east getBBox] xMin] - [[$payload_west getBBox] xMax]}]]
  verdict macros [expr {[pin_edge $payload_west] eq "east" && [pin_edge $payload_east] eq "west" && $gap >= $pin_channel}] \
    [format "staging payload memories face a shared channel of %.2f um" $gap]
}

# Keep-out around every macro
set intruders 0
foreach memory $memories {
  set box [$memory getBBox]
  set halo [expr {round(0.5 * $micron)}]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[overlaps $keep_out [inst_box $inst]]} {
      incr intruders
    }
  }
}
verdict keep-out [expr {$intruders == 0}] "$intruders cells within 0.5 um of a macro"

# Taps: each cell within reach of a tap in its own row
puts "check: taps"
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {row xs} $taps {
  dict set taps $row [lsort -integer $xs]
}
set far 0
set worst 0
set reach [expr {$tap_reach * $micron}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps [$box yMin]]} {
    set xs [dict get $taps [$box yMin]]
    set index [lsearch -bisect -integer $xs $x]
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
      if {$candidate ne ""} {
        set nearest [expr {min($nearest, abs($candidate - $x))}]
      }
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} {
    incr far
  }
}
verdict taps [expr {$far == 0}] [format "%d cells beyond %.0f um of a tap in their row (worst %.1f um)" $far $tap_reach [um $worst]]

# Pins: edge, half, order and layer
puts "check: pins"
proc pin_place {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

proc pin_side {place} {
  global die
  lassign $place x y
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_rules {
  {^rx_(clk|rst_n)[0-3]$} south any
  {^rx_data[0-3]\[} south any
  {^scan_(in|out)\[(16|17|18|19)\]$} south any
  {^(core_clk|core_rst_n|scan_en)$} north any
  {^scan_(in|out)\[([0-9]|1[0-5])\]$} north any
  {^pt_in\[} west north
  {^(tod_in\[|mgmt_|scan_(in|out)\[20\])} west south
  {^pt_out\[} east north
  {^line_} east south
}
set misplaced {}
set unplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $place]
  set layers [expr {$side in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
  if {[lindex $place 2] ni $layers} {
    lappend wrong_layer $name
  }
  set expected ""
  foreach {pattern edge half} $pin_rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      set wanted_half $half
      break
    }
  }
  if {$expected eq "" || $side ne $expected} {
    lappend misplaced "$name ($side)"
  } elseif {$wanted_half eq "north" && [lindex $place 1] < $middle} {
    lappend misplaced "$name (southern half)"
  } elseif {$wanted_half eq "south" && [lindex $place 1] > $middle} {
    lappend misplaced "$name (northern half)"
  }
}
verdict pins [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or half [lrange $misplaced 0 4]"
verdict pins [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off the edge's layers [lrange $wrong_layer 0 4]"

# Lanes west to east, each with its scan chain beside it
set previous_east -1
set lanes_in_order 1
set chains_beside 1
for {set lane 0} {$lane < 4} {incr lane} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^rx_(data$lane\\\[|clk$lane\$|rst_n$lane\$)" [$bterm getName]]} {
      set place [pin_place [$bterm getName]]
      if {$place ne ""} {
        lappend xs [lindex $place 0]
      }
    }
  }
  if {[llength $xs] == 0} {
    set lanes_in_order 0
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {$west <= $previous_east} {
    set lanes_in_order 0
  }
  set previous_east $east
  foreach port [list scan_in\[[expr {16 + $lane}]\] scan_out\[[expr {16 + $lane}]\]] {
    set place [pin_place $port]
    if {$place eq "" || [lindex $place 0] < $west - 2 * $micron || [lindex $place 0] > $east + 2 * $micron} {
      set chains_beside 0
    }
  }
}
verdict pins $lanes_in_order "lane pins in lane order west to east"
verdict pins $chains_beside "lane scan pins beside their lane"

set clock_place [pin_place core_clk]
verdict pins [expr {$clock_place ne "" && abs([lindex $clock_place 0] - ([$die xMin] + [$die xMax]) / 2) <= 5 * $micron}] \
  "core_clk at the north edge center"

set crooked 0
for {set bit 0} {[pin_place pt_in\[$bit\]] ne ""} {incr bit} {
  set west_pin [pin_place pt_in\[$bit\]]
  set east_pin [pin_place pt_out\[$bit\]]
  if {$east_pin eq "" || abs([lindex $west_pin 1] - [lindex $east_pin 1]) > 0.1 * $micron || [lindex $west_pin 2] ne [lindex $east_pin 2]} {
    incr crooked
  }
}
verdict pins [expr {$crooked == 0 && $bit > 0}] "pass-through bus straight across ($bit bits, $crooked off line)"

# Supply wires: rails on M1 and M2, straps on M8 and M9, M5 only over the memories
puts "check: supply layers"
set stray 0
set m9_straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict supply 0 "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$layer in {M1 M2} || $layer in $strap_layers} {
        if {$layer eq "M9" && $net_name eq "VDD"} {
          lappend m9_straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        continue
      }
      if {$length < 2 * $micron} {
        continue
      }
      set over_memory 0
      foreach memory $memories {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [inst_box $memory]]} {
          set over_memory 1
        }
      }
      if {!$over_memory} {
        incr stray
      }
    }
  }
}
verdict supply [expr {$stray == 0}] "$stray supply straps on signal layers outside the memories"
set m9_straps [lsort -integer -unique $m9_straps]
set widest 0
for {set index 1} {$index < [llength $m9_straps]} {incr index} {
  set widest [expr {max($widest, [lindex $m9_straps $index] - [lindex $m9_straps [expr {$index - 1}]])}]
}
verdict supply [expr {[llength $m9_straps] > 1 && $widest <= $m9_pitch_max * $micron}] \
  [format "%d VDD straps on M9, at most %.1f um apart" [llength $m9_straps] [um $widest]]

# Signal wires stay on the signal layers
# Decode each routed wire, because the database's wire has no list of shapes.
set high_wires 0
set wire_steps [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
  $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $wire_steps && [[$decoder getLayer] getRoutingLevel] > $top_number} {
      incr high_wires
    }
  }
}
verdict routing [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal_layer"

# Scan chains
puts "check: scan chains"
set synchronizers [synchronizer_registers $clocks $synchronizer_stages]

# Pins that a net reaches through buffers and inverters
proc net_readers {net} {
  set readers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend readers $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_pass_cell [$inst getMaster]]} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend readers $iterm
      }
    }
  }
  return $readers
}

# Nets of the scan enable tree, through buffers and inverters
set enable_nets [dict create]
set enable_port [$block findBTerm $scan_enable_port]
set queue [expr {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL" ? {} : [list [$enable_port getNet]]}]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_pass_cell [[$iterm getInst] getMaster]]} {
      foreach output [output_iterms [$iterm getInst]] {
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Register without a scan pin that a gate selected by scan enable feeds from
# the chain net, as an ECO inserts it
proc scan_mux_register {reader} {
  global enable_nets
  set mux [$reader getInst]
  if {[is_register [$mux getMaster]]} {
    return {}
  }
  set selected 0
  foreach iterm [$mux getITerms] {
    if {$iterm ne $reader && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [dict exists $enable_nets [$iterm getNet]]} {
      set selected 1
    }
  }
  if {!$selected} {
    return {}
  }
  foreach output [output_iterms $mux] {
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach target [net_readers [$output getNet]] {
      if {![is_port $target] && [[$target getMTerm] getName] eq "D"} {
        set register [$target getInst]
        if {[is_register [$register getMaster]] && [$register findITerm SI] eq "NULL"} {
          return [list $register $mux]
        }
      }
    }
  }
  return {}
}

set chained [dict create]
set scan_muxes [dict create]
set inst_count [llength [$block getInsts]]
dict for {clock range} $chain_targets {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set members {}
    set foreign 0
    set ends_on_synchronizer 0
    set ended 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL" && [llength $members] <= $inst_count} {
      set next ""
      set readers [net_readers $net]
      foreach reader $readers {
        if {[is_port $reader]} {
          if {[$reader getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$reader getMTerm] getName] eq "SI"} {
          set next [$reader getInst]
        }
      }
      if {$next eq "" && !$ended} {
        foreach reader $readers {
          if {![is_port $reader] && [llength [set found [scan_mux_register $reader]]] == 2} {
            lassign $found next mux
            dict set scan_muxes $mux $next
          }
        }
      }
      if {$next eq "" || [dict exists $chained $next]} {
        break
      }
      dict set chained $next $chain
      lappend members $next
      if {![dict exists $clocks $next] || [dict get $clocks $next] ne $clock} {
        incr foreign
      }
      if {[dict exists $synchronizers $next]} {
        incr ends_on_synchronizer
      }
      set net [[$next findITerm QN] getNet]
    }
    verdict chains [expr {[llength $members] > 0 && $ended && $foreign == 0 && $ends_on_synchronizer == 0}] \
      "chain $chain: [llength $members] registers of $clock, $foreign of other clocks, $ends_on_synchronizer synchronizers, [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
  }
}

# A spare flip-flop stays off the chains with its clock on a tie cell
proc tied_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every scan register on a chain, every plain register a synchronizer, a
# tied spare or one without a twin
set twin_names [lmap {plain twin} $scan_flop_twins {set twin}]
set plain_names [lmap {plain twin} $scan_flop_twins {set plain}]
set off_chain 0
set spares 0
set used_spares 0
set renamed 0
set used_off_chain {}
set unscanned {}
foreach inst [$block getInsts] {
  set base [lindex [cell_base [[$inst getMaster] getName]] 0]
  if {$base in $twin_names && ![dict exists $chained $inst]} {
    incr off_chain
  }
  if {$base in $plain_names && ![dict exists $synchronizers $inst]} {
    if {[string match spare_* [$inst getName]] && [tied_clock $inst]} {
      incr spares
    } elseif {([string match spare_* [$inst getName]] || [dict exists $chained $inst])
              && [dict exists $clocks $inst] && [dict get $clocks $inst] eq "core_clk"} {
      # A spare in use keeps its name, or takes the name of the RTL's register
      incr used_spares
      if {![string match spare_* [$inst getName]]} {
        incr renamed
      }
      if {![dict exists $chained $inst]} {
        lappend used_off_chain [$inst getName]
      }
    } else {
      lappend unscanned [$inst getName]
    }
  }
}
verdict chains [expr {$off_chain == 0}] "$off_chain scan registers on no chain"
verdict chains 1 "$spares spare flip-flops off the chains, each with its clock on a tie cell"
if {$used_spares > 0} {
  verdict chains [expr {[llength $used_off_chain] == 0}] \
    "$used_spares spare flip-flops in use on core_clk, [llength $used_off_chain] of them on no chain [lrange $used_off_chain 0 2]"
}
verdict chains [expr {[llength $unscanned] == 0}] "[llength $unscanned] plain registers outside the synchronizers and spares [lrange $unscanned 0 2]"

# The spare plan: every cluster's tie cell, and its cells by name or in use
set ties 0
set named_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_tie_* [$inst getName]]} {
    incr ties
  }
  if {[string match spare_* [$inst getName]]} {
    incr named_spares
  }
}
set spare_total [expr {$named_spares + $renamed}]
verdict spares [expr {$ties == $spare_clusters && $spare_total == $spare_cells}] \
  "$ties spare clusters and $spare_total spare cells ($spare_clusters and $spare_cells planned), $renamed of them renamed in use"

# Scan enable reaches every scan register through a buffer tree
set enable [$block findBTerm $scan_enable_port]
set reached 0
set muxes_reached [dict create]
set widest 0
set queue [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? {} : [list [$enable getNet]]}]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_pass_cell [$inst getMaster]]} {
      foreach output [output_iterms $inst] {
        lappend queue [$output getNet]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [dict exists $chained $inst]} {
      incr reached
    } elseif {[dict exists $scan_muxes $inst] && ![dict exists $muxes_reached $inst]} {
      dict set muxes_reached $inst 1
      incr reached
    }
  }
}
verdict chains [expr {$reached > 0 && $reached == [dict size $chained] && $widest <= $enable_fanout_max}] \
  "scan enable reaches $reached of [dict size $chained] scan registers, widest net $widest pins"

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
