# Scan chains by place

set block [ord::get_db_block]
set clocks [register_clocks [dict keys $scan_chains]]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Die edge that a port's pin stands on
proc port_edge {port_name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Order registers in columns that run away from the pin edge and back; an even
# number of columns brings the chain's end back to the edge it started from
proc serpentine {insts edge column_width start} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge eq "north" || $edge eq "south"} {
    set across 0
  } else {
    set across 1
  }
  set along [expr {1 - $across}]
  set away [expr {$edge eq "north" || $edge eq "east" ? "-decreasing" : "-increasing"}]
  set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]

  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[inst_center $inst]]
  }
  set sorted [lsort -integer -index [expr {$across + 1}] $points]
  set low [lindex $sorted 0 [expr {$across + 1}]]
  set high [lindex $sorted end [expr {$across + 1}]]
  set columns [expr {max(2, 2 * int(round(($high - $low) / ($micron * $column_width * 2.0))))}]

  # Number the columns from the end nearer the chain's input pin
  set reverse [expr {abs($start - $high) < abs($start - $low)}]
  set width [expr {max(1, $high - $low + 1) / double($columns)}]
  for {set column 0} {$column < $columns} {incr column} {
    set members($column) {}
  }
  foreach point $sorted {
    set column [expr {min($columns - 1, int(([lindex $point [expr {$across + 1}]] - $low) / $width))}]
    if {$reverse} {
      set column [expr {$columns - 1 - $column}]
    }
    lappend members($column) $point
  }

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 == 0 ? $away : $back}]
    foreach point [lsort -integer $direction -index [expr {$along + 1}] $members($column)] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $port_name]
  }
  return [$port getNet]
}

# Take a port off its net, and remove the tie or buffers left driving nothing
proc release_port {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        return
      }
    }
    set next "NULL"
    if {$driver ne "" && ![is_port $driver]} {
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Drive a list of pins from a new buffer at their center
proc buffer_pins {pins input_net name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
    set center [inst_center [$pin getInst]]
    incr x [lindex $center 0]
    incr y [lindex $center 1]
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer at a port's pin, between the port and the chain
proc chain_port_buffer {port_name name master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Scan enable tree of one chain: a buffer for each run of registers along the
# chain, and one buffer at their center that drives them
proc buffer_scan_enable {order chain enable_net master group} {
  set branches {}
  for {set first 0} {$first < [llength $order]} {incr first $group} {
    set pins {}
    foreach inst [lrange $order $first [expr {$first + $group - 1}]] {
      lappend pins [$inst findITerm SE]
    }
    set branch [buffer_pins $pins $enable_net scan_enable_chain${chain}_[expr {$first / $group}] $master]
    lappend branches [$branch findITerm A]
  }
  buffer_pins $branches $enable_net scan_enable_chain$chain $master
}

# Scan registers of each clock
set twin_names {}
foreach {plain twin} $scan_flop_twins {
  lappend twin_names $twin
}
foreach clock [dict keys $scan_chains] {
  set members($clock) {}
}
foreach inst [$block getInsts] {
  set base [lindex [cell_base [[$inst getMaster] getName]] 0]
  if {$base in $twin_names} {
    lappend members([dict get $clocks $inst]) $inst
  }
}

# Split each clock's registers into its chains, west to east, in equal counts
set micron [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_buffer [find_master $scan_enable_buffer]
set port_buffer [find_master $scan_port_buffer]
dict for {clock chains} $scan_chains {
  set by_x {}
  foreach inst $members($clock) {
    lappend by_x [list $inst [lindex [inst_center $inst] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set first [expr {$total * $index / $count}]
    set last [expr {$total * ($index + 1) / $count - 1}]
    set insts {}
    foreach pair [lrange $by_x $first $last] {
      lappend insts [lindex $pair 0]
    }
    incr index
    if {[llength $insts] == 0} {
      error "scan chain $chain of $clock has no registers"
    }

    # Order by place from the chain's input pin
    set input scan_in\[$chain\]
    set output scan_out\[$chain\]
    set edge [port_edge $input]
    set pin_center [inst_center [lindex [[$block findBTerm $input] getBPins] 0]]
    set start [lindex $pin_center [expr {$edge eq "north" || $edge eq "south" ? 0 : 1}]]
    set order [serpentine $insts $edge $scan_column_width $start]

    # Wire the shift path through the registers
    set net [port_net $input]
    set length 0
    set previous $pin_center
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $net
      set shift_out [$inst findITerm QN]
      if {[$shift_out getNet] eq "NULL"} {
        $shift_out connect [odb::dbNet_create $block [$inst getName]_shift]
      }
      set net [$shift_out getNet]
      set center [inst_center $inst]
      incr length [expr {abs([lindex $center 0] - [lindex $previous 0]) + abs([lindex $center 1] - [lindex $previous 1])}]
      set previous $center
    }
    release_port $output
    [$block findBTerm $output] connect $net
    buffer_scan_enable $order $chain $enable_net $enable_buffer $scan_enable_group

    # Give both ends of the chain a buffer at their pins, as at every other port
    chain_port_buffer $input scan_in_buffer$chain $port_buffer
    chain_port_buffer $output scan_out_buffer$chain $port_buffer
    puts [format "scan: chain %d on %s, %d registers, %.0f um of shift path" $chain $clock [llength $order] [expr {$length / double($micron)}]]
  }
}
