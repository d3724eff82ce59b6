# Spare cells

# Cells of each cluster, by count. The kit has no two-input multiplexer, so
# the AO22 with one of the inverters stands in for one.
set spare_mix {
  INVx1_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Grid over the core, and a second grid at half the pitch in both axes over
# the units that a fix is most likely to touch
set spare_pitch 20.0
set spare_units {
  ptp_parse u_parse.u_ptp_parse.
  ptp_edit u_parse.u_ptp_edit.
  mgmt_port u_mgmt_port.
  regs u_regs.
  deskew_control u_deskew.u_control.
}
set spare_row_width 3.0
set spare_clearance 2.5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $micron)}]
set half [expr {$pitch / 2}]

# Find each unit's area from its placed cells, unless the settings fix it
set unit_boxes [dict create]
foreach {unit prefix} $spare_units {
  if {[info exists spare_unit_boxes] && [dict exists $spare_unit_boxes $unit]} {
    dict set unit_boxes $unit [dict get $spare_unit_boxes $unit]
    puts [format "spares: %s fixed at %.1f %.1f to %.1f %.1f um" $unit \
      {*}[lmap value [dict get $spare_unit_boxes $unit] {expr {$value / double($micron)}}]]
    continue
  }
  set box {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    error "spares: no placed cell of $prefix"
  }
  dict set unit_boxes $unit $box
  puts [format "spares: %s spans %.1f %.1f to %.1f %.1f um" $unit \
    {*}[lmap value $box {expr {$value / double($micron)}}]]
}

# Keep clusters off the memories, the placement blockages and the
# pass-through strips, where the legalizer would scatter their cells
set keepouts {}
set clearance [expr {round($spare_clearance * $micron)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend boxes {*}[$region getBoundaries]
}
foreach box $boxes {
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# Move a point that falls on a keepout or outside the rows to the nearest
# free place within half a pitch, so that cells beside the memories keep a
# cluster in reach
set offsets {}
set step [expr {round($micron)}]
for {set dx [expr {-$half}]} {$dx <= $half} {incr dx $step} {
  for {set dy [expr {-$half}]} {$dy <= $half} {incr dy $step} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc spare_point {x y} {
  global keepouts core clearance offsets
  foreach offset $offsets {
    lassign $offset distance dx dy
    set new_x [expr {$x + $dx}]
    set new_y [expr {$y + $dy}]
    if {$new_x < [$core xMin] + $clearance || $new_x > [$core xMax] - $clearance
        || $new_y < [$core yMin] + $clearance || $new_y > [$core yMax] - $clearance} {
      continue
    }
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$new_x > $x0 && $new_x < $x1 && $new_y > $y0 && $new_y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $new_x $new_y]
    }
  }
  return ""
}

# List the grid points, then the dense points over each unit and half a
# pitch around it, so that every cell of the unit has one point of each grid
# within half a pitch in both axes
set points {}
set taken [dict create]
for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
    set point [spare_point $x $y]
    if {$point ne "" && ![dict exists $taken [join $point ,]]} {
      dict set taken [join $point ,] 1
      lappend points [list grid {*}$point]
    }
  }
}
dict for {unit box} $unit_boxes {
  lassign $box x0 y0 x1 y1
  for {set x [$core xMin]} {$x <= $x1 + $half} {incr x $pitch} {
    for {set y [$core yMin]} {$y <= $y1 + $half} {incr y $pitch} {
      if {$x < $x0 - $half || $y < $y0 - $half} {
        continue
      }
      set point [spare_point $x $y]
      if {$point ne "" && ![dict exists $taken [join $point ,]]} {
        dict set taken [join $point ,] 1
        lappend points [list $unit {*}$point]
      }
    }
  }
}

# Create each cluster: its tie cell, then its cells on rows around the point
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_width [expr {round($spare_row_width * $micron)}]
set tie_master [find_master $spare_tie_master]
set numbers [dict create]
set spares {}
foreach point $points {
  lassign $point region x y
  dict incr numbers $region
  set name ${region}_[dict get $numbers $region]

  set tie [odb::dbInst_create $block $tie_master spare_tie_$name]
  set tie_net [odb::dbNet_create $block spare_net_$name]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  set index 0
  foreach {master_name count} $spare_mix {
    set master [find_master $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Stack the cells in short rows centred on the point
  set rows [expr {int(ceil([tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]] / double($row_width))) + 1}]
  set left [expr {$x - $row_width / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {$y - ($rows * $row_height) / 2}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  set cursor $left
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr bottom $row_height
    }
    $cell setLocation $cursor $bottom
    $cell setPlacementStatus PLACED
    incr cursor $width
  }

  # Hold the gates, the ties and the tie nets against every repair. The
  # flip-flops stay free, because the tree builder stops on a flip-flop that
  # is dont_touch, and their tied clock keeps every tree away from them.
  $tie_net setDoNotTouch 1
  foreach cell $cells {
    if {![is_register [$cell getMaster]]} {
      $cell setDoNotTouch 1
    }
  }
  lappend spares {*}$cells
}

# Report the clusters
set area 0.0
foreach cell $spares {
  set area [expr {$area + [master_area [$cell getMaster]]}]
}
puts "spares: [llength $points] clusters by region: $numbers"
puts [format "spares: %d cells, %.1f um2" [llength $spares] $area]
