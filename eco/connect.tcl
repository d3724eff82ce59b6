# Spare-cell ECO: connect and route

source [file join $::env(FLOW_DIR) common.tcl]
source $::env(ECO_HOOKS)

set start_db $::env(ECO_START)
set change_file $::env(ECO_CHANGE)
# Route the ECO's nets on M2 to M5; the nets that reach M6 and above are
# held fixed while the router works
set eco_top_layer M5
set eco_bottom_layer M2

# Load release 1.4's routed database
read_db $start_db
read_liberties SS
set_wire_values
source $change_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $pnr_dir $report_dir/eco

# Cells that can build each function of the change, with the function's pin
# on each cell pin. The first is the plain cell; the others tie pins together.
set builds {
  INV {
    {INVx1_ASAP7_75t_R {A A}}
    {NAND2x1_ASAP7_75t_R {A A B A}}
    {NOR2x1_ASAP7_75t_R {A A B A}}
  }
  BUF {
    {BUFx2_ASAP7_75t_R {A A}}
  }
  NAND2 {
    {NAND2x1_ASAP7_75t_R {A A B B}}
    {OAI21x1_ASAP7_75t_R {A1 A A2 A B B}}
    {OAI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B}}
    {AOI22x1_ASAP7_75t_R {A1 A A2 B B1 A B2 B}}
  }
  NOR2 {
    {NOR2x1_ASAP7_75t_R {A A B B}}
    {AOI21x1_ASAP7_75t_R {A1 A A2 A B B}}
    {AOI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B}}
    {OAI22x1_ASAP7_75t_R {A1 A A2 B B1 A B2 B}}
  }
  AOI21 {
    {AOI21x1_ASAP7_75t_R {A1 A1 A2 A2 B B}}
    {AOI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B B2 B}}
  }
  OAI21 {
    {OAI21x1_ASAP7_75t_R {A1 A1 A2 A2 B B}}
    {OAI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B B2 B}}
  }
  AO22 {
    {AO22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}}
  }
  DFFHQN {
    {DFFHQNx1_ASAP7_75t_R {D D CLK CLK}}
  }
}

# A substitute counts this much farther than the plain cell, in database units
set substitute_cost 2000

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing
proc spare_free {inst} {
  if {[[output_iterm $inst] getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_net_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# List the free spares of each kind
set pool [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[spare_free $inst]} {
    dict lappend pool $master $inst
  }
}
dict for {master insts} $pool {
  puts "eco: [llength $insts] free spares of $master"
}

# Existing nets by name, and where the change meets them
proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

proc net_anchor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [centre [$iterm getInst]]
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Start the incremental global route before the netlist changes, so that it
# follows every edit
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
global_route -start_incremental

set placed [dict create]
set new_nets [dict create]
set touched [dict create]
set used {}

# Nets held with dont_touch (the spare ties, the clock) are opened for the
# edit and held again after it
set held_nets [dict create]

proc open_net {net} {
  global held_nets
  if {[$net isDoNotTouch]} {
    dict set held_nets [$net getName] $net
    $net setDoNotTouch 0
  }
  return $net
}

proc eco_net {name} {
  global new_nets touched
  if {[string match eco_* $name]} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    set net [dict get $new_nets $name]
  } else {
    set net [existing_net $name]
  }
  dict set touched [$net getName] $net
  return [open_net $net]
}

# Where each new net is read, from the change list
set readers [dict create]
foreach gate $eco_gates {
  lassign $gate name kind pins output role
  dict for {pin net} $pins {
    dict lappend readers $net $name
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old new role
  dict lappend readers $new [list existing $inst_name]
}

proc anchor_point {name} {
  global placed
  if {[dict exists $placed $name]} {
    return [dict get $placed $name point]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no gate or cell $name to place beside"
  }
  return [centre $inst]
}

# A group of gates (two lanes of the nibble test) takes one cluster: the
# nearest one that can build every gate of the group, to the nets that the
# group reads. Kept in one cluster, its inner wires stay short.
proc cluster_of {inst} {
  regexp {^(spare_.+_\d+)_\d+$} [$inst getName] -> cluster
  return $cluster
}

proc fit_group {group_gates free} {
  global builds
  set taken {}
  set plan [dict create]
  foreach gate $group_gates {
    lassign $gate name kind
    set found ""
    foreach build [dict get $builds $kind] {
      lassign $build master pin_map
      foreach inst $free {
        if {[[$inst getMaster] getName] eq $master && $inst ni $taken} {
          set found [list $inst $master $pin_map]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      return ""
    }
    lappend taken [lindex $found 0]
    dict set plan $name $found
  }
  return $plan
}

# The group that drives a moved pin of the design goes first, since it ends
# on the path that the edit term lengthens
set reserved [dict create]
set groups [dict create]
set first_groups {}
set rewired_nets [lmap rewire $eco_rewires {lindex $rewire 3}]
foreach gate $eco_gates {
  set group [lindex $gate 6]
  if {$group ne ""} {
    dict lappend groups $group $gate
    if {[lindex $gate 3] in $rewired_nets && $group ni $first_groups} {
      lappend first_groups $group
    }
  }
}
set group_order [concat $first_groups [lmap group [dict keys $groups] {expr {$group in $first_groups ? [continue] : $group}}]]
proc reserve_group {group} {
  global groups pool reserved block eco_rewires micron
  set group_gates [dict get $groups $group]
  set points {}
  foreach gate $group_gates {
    dict for {pin net} [lindex $gate 2] {
      if {![string match eco_* $net] && [string index $net 0] ne "@" && [string first | $net] < 0} {
        set anchor [net_anchor [existing_net $net]]
        if {$anchor ne ""} {
          lappend points $anchor
        }
      }
    }
    foreach rewire $eco_rewires {
      if {[lindex $rewire 3] eq [lindex $gate 3]} {
        lappend points [centre [$block findInst [lindex $rewire 0]]]
      }
    }
  }
  set group_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set group_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set clusters [dict create]
  dict for {master insts} $pool {
    foreach inst $insts {
      dict lappend clusters [cluster_of $inst] $inst
    }
  }
  set best ""
  dict for {cluster insts} $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set distance [expr {abs($sum_x / [llength $insts] - $group_x) + abs($sum_y / [llength $insts] - $group_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set plan [fit_group $group_gates $insts]
    if {$plan ne ""} {
      set best $cluster
      set best_distance $distance
      set best_plan $plan
    }
  }
  if {$best eq ""} {
    error "eco: no cluster can build group $group"
  }
  dict for {name found} $best_plan {
    dict set reserved $name $found
    lassign $found inst master
    dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $inst]
  }
  puts [format "eco: group %-10s in %-22s %5.1f um from the nets it reads" $group $best [expr {$best_distance / double($micron)}]]
}

# Gates pinned beside cells of the design go first, then the groups, the
# group that drives a moved pin first; the other gates follow in order
set pinned_order {}
foreach gate $eco_gates {
  lassign $gate name kind pins output role between group
  if {$between ne "" && $group eq ""} {
    lassign $between from to
    if {[$block findInst $from] ne "NULL" && [$block findInst $to] ne "NULL"} {
      lappend pinned_order $gate
    }
  }

}
set place_order [concat $pinned_order [lmap gate $eco_gates {expr {$gate in $pinned_order ? [continue] : $gate}}]]
set groups_done {}

# Choose each gate's spare: the nearest free one of its kind to the cells
# that it joins, taken in the order of the change, inputs first
foreach gate $place_order {
  lassign $gate name kind pins output role between group rename
  if {$gate ni $pinned_order && [llength $groups_done] == 0} {
    foreach group_name $group_order {
      reserve_group $group_name
    }
    lappend groups_done all
  }
  # A pin with several nets of one value reads the one with a pin nearest to
  # the gate's spare, which its group has reserved
  dict for {pin net} $pins {
    if {[string first | $net] < 0} {
      continue
    }
    if {![dict exists $reserved $name]} {
      error "eco: $name reads one of several nets but has no reserved spare"
    }
    lassign [centre [lindex [dict get $reserved $name] 0]] spare_x spare_y
    set best_tap ""
    foreach candidate [split $net |] {
      foreach iterm [[existing_net $candidate] getITerms] {
        lassign [centre [$iterm getInst]] pin_x pin_y
        set distance [expr {abs($spare_x - $pin_x) + abs($spare_y - $pin_y)}]
        if {$best_tap eq "" || $distance < $best_tap_distance} {
          set best_tap $candidate
          set best_tap_distance $distance
        }
      }
    }
    dict set pins $pin $best_tap
    puts [format "eco: %s reads %s, %.1f um from its nearest pin" $name $best_tap [expr {$best_tap_distance / double($micron)}]]
  }

  set points {}
  dict for {pin net} $pins {
    if {[string index $net 0] eq "@"} {
      continue
    }
    if {[string match eco_* $net]} {
      foreach gate_name [list {*}[dict keys $placed]] {
        if {[dict get $placed $gate_name output] eq $net} {
          lappend points [dict get $placed $gate_name point]
        }
      }
    } else {
      set anchor [net_anchor [existing_net $net]]
      if {$anchor ne ""} {
        lappend points $anchor
      }
    }
  }
  if {[dict exists $readers $output]} {
    foreach reader [dict get $readers $output] {
      if {[lindex $reader 0] eq "existing"} {
        lappend points [centre [$block findInst [lindex $reader 1]]]
      } elseif {[dict exists $placed $reader]} {
        lappend points [dict get $placed $reader point]
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: nothing to place $name near"
  }
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # A repeater goes its share of the way between two cells, gates of the
  # change or cells of the design, and a gate on a long path goes midway
  # between the cells of that path
  if {$between ne ""} {
    lassign $between from to share
    lassign [anchor_point $from] from_x from_y
    lassign [anchor_point $to] to_x to_y
    set target_x [expr {round($from_x + $share * ($to_x - $from_x))}]
    set target_y [expr {round($from_y + $share * ($to_y - $from_y))}]
  }

  set best ""
  set best_distance 0
  set best_score 0
  set option 0
  if {[dict exists $reserved $name]} {
    lassign [dict get $reserved $name] best best_master best_map
    lassign [centre $best] x y
    set best_distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    dict set pool $best_master [concat [dict get $pool $best_master] [list $best]]
  }
  foreach build [expr {$best eq "" ? [dict get $builds $kind] : {}}] {
    lassign $build master pin_map
    if {[dict exists $pool $master]} {
      foreach inst [dict get $pool $master] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        set score [expr {$distance + ($option > 0 ? $substitute_cost : 0)}]
        if {$best eq "" || $score < $best_score} {
          set best $inst
          set best_distance $distance
          set best_score $score
          set best_master $master
          set best_map $pin_map
        }
      }
    }
    incr option
  }
  if {$best eq ""} {
    error "eco: no free spare left for $name ($kind)"
  }
  set master $best_master
  dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $best]
  dict set placed $name [dict create inst $best output $output point [centre $best] kind $kind role $role]

  # Free the inputs from the tie cell, then wire the gate. Spare gates are
  # held with dont_touch, which is lifted for the edit and set again after.
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_net_* [$net getName]]} {
      dict set touched [$net getName] $net
      open_net $net
      $iterm disconnect
    }
  }
  foreach {cell_pin function_pin} $best_map {
    set iterm [$best findITerm $cell_pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $cell_pin"
    }
    set net_name [dict get $pins $function_pin]
    if {[string index $net_name 0] eq "@"} {
      continue
    }
    $iterm connect [eco_net $net_name]
  }
  [output_iterm $best] connect [eco_net $output]
  $best setDoNotTouch $held
  set spare_name [$best getName]

  # A spare that becomes a register of the RTL takes that register's name,
  # since the equivalence checks pair registers by name
  if {$rename ne ""} {
    $best rename $rename
    puts "eco: $spare_name renamed $rename"
  }
  lassign [centre $best] x y
  lappend used [list $name $spare_name $master [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
    [expr {$best_distance / double($micron)}] $role $rename]
  puts [format "eco: %-16s %-26s %-22s at %7.2f %7.2f um, %5.1f um from its target" $name [$best getName] $master \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] [expr {$best_distance / double($micron)}]]
}

# Clock the new register from the nearest leaf of the core_clk tree whose
# wires stay on M5 and below, since the leaf is routed again
set register [dict get $placed sdo_filter inst]
lassign [centre $register] register_x register_y
set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]] || [$net getName] in $eco_upper_nets} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
}
if {$leaf eq ""} {
  error "eco: no leaf net of the core_clk tree"
}
open_net $leaf
[$register findITerm CLK] connect $leaf
dict set touched [$leaf getName] $leaf
puts [format "eco: clock of %s from %s, whose buffer is %.1f um away" [$register getName] [$leaf getName] \
  [expr {$leaf_distance / double($micron)}]]

# Move the existing pins that the change takes over
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old new role
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not $old"
  }
  dict set touched $old [open_net [$iterm getNet]]
  $iterm disconnect
  $iterm connect [eco_net $new]
  puts "eco: $inst_name/$pin from $old to $new ($role)"
}

dict for {name net} $held_nets {
  $net setDoNotTouch 1
}

# Take the wires off every net whose pins changed, and route them again
set upper_touched {}
dict for {name net} $touched {
  if {$name in $eco_upper_nets} {
    lappend upper_touched $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $upper_touched] > 0} {
  error "eco: nets with wires above $eco_top_layer would be routed again: $upper_touched"
}
puts "eco: [llength $used] spares used, [dict size $new_nets] new nets, [dict size $touched] nets to route"
write_db $pnr_dir/eco_1_connect.odb

# Keep the routed-again nets on the ECO's layers
if {[llength [info commands hook_eco_net_layers]] == 0} {
  error "eco: no hook to hold nets to layers"
}
hook_eco_net_layers [dict values $touched] $eco_bottom_layer-$eco_top_layer

global_route -end_incremental -congestion_report_file $report_dir/eco/congestion.rpt
global_connect
# Fix the wires of every other net, so that the router goes round them and
# leaves them as they were. Left as routed wires, the router moved some of
# them to make way, and some of those onto M6.
set fixed_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && [$net getWireType] eq "ROUTED"
      && [$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend fixed_nets $net
  }
}
puts "eco: [llength $fixed_nets] other nets fixed while routing"

# The detailed router keeps to the global routes' layers. Its own layer range
# stays the flow's, because it routes again every net that has wires above
# its top layer.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/eco/drc.rpt
foreach net $fixed_nets {
  $net setWireType ROUTED
}
write_db $pnr_dir/eco_2_routed.odb

# Change list: each spare used, and each net routed again
set list [open $pnr_dir/connect_list.txt w]
puts $list "# spares used: name, cell, x, y (um), distance from its target (um), role"
foreach entry $used {
  lassign $entry name inst master x y distance role rename
  puts $list [format "spare %-16s %-24s %-22s %8.2f %8.2f %6.1f  %s" $name $inst $master $x $y $distance $role]
}
puts $list "# spares renamed as registers of the RTL"
foreach entry $used {
  lassign $entry name inst master x y distance role rename
  if {$rename ne ""} {
    puts $list "rename $inst $rename"
  }
}
puts $list "# clock of the new register"
puts $list "clock [$register getName] [$leaf getName]"
puts $list "# pins moved"
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old new role
  puts $list "rewire $inst_name $pin $old $new  $role"
}
puts $list "# nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  set kind [expr {[dict exists $new_nets $name] ? "new" : "changed"}]
  puts $list "net $kind $name"
}
close $list
puts "eco: spares and nets in $pnr_dir/connect_list.txt"
