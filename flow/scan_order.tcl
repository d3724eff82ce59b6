# Scan chains by clock leaf

# Register whose shift input a net reaches, through buffers and inverters
proc shift_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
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

# Names of the clock nets above a net, from the root down, through buffers,
# inverters and clock gates
proc tree_path {net} {
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      break
    }
    set inst [$driver getInst]
    if {![is_clock_gate [$inst getMaster]] && ![is_pass_cell [$inst getMaster]]} {
      break
    }
    set net [[clock_input $inst] getNet]
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Remove buffers and inverters that drive nothing any more, and their nets
proc remove_dangling {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver] || ![is_pass_cell [[$driver getInst] getMaster]]} {
      continue
    }
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

set block [ord::get_db_block]
set crossings_before 0
set crossings_after 0
set removed 0
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    # Follow the chain from its input pin
    set input [$block findBTerm scan_in\[$chain\]]
    set output [$block findBTerm scan_out\[$chain\]]
    set order {}
    set next [shift_successor [$input getNet]]
    while {$next ne ""} {
      lappend order $next
      set next [shift_successor [[$next findITerm QN] getNet]]
    }

    # Keep the registers of one clock leaf together, so that shifts between
    # leaves are few, and take the leaves in the order of the tree, so that
    # each shift between leaves joins leaves of one branch, whose clock paths
    # part late. Among the leaves of one buffer the latest comes first, so
    # that a shift between them never captures later than it launches.
    set leaves {}
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf {}
      }
      dict lappend leaves $leaf $inst
    }
    set ranked {}
    dict for {leaf members} $leaves {
      lappend ranked [list [join [tree_path $leaf] /] [expr {-[driver_arrival $leaf]}] $members]
    }
    set ranked [lsort -ascii -index 0 [lsort -real -index 1 $ranked]]
    set reordered [concat {*}[lmap entry $ranked {lindex $entry 2}]]
    set previous ""
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
    }
    incr crossings_after [expr {[dict size $leaves] - 1}]

    # Wire the shift path anew, straight from each QN to the next SI. The
    # chain keeps its ends: the first register takes the net that fed the old
    # first one, behind the input's port buffer, and the output's port buffer
    # moves to the new last.
    set freed {}
    set net [[[lindex $order 0] findITerm SI] getNet]
    foreach inst $reordered {
      set shift_in [$inst findITerm SI]
      lappend freed [$shift_in getNet]
      $shift_in disconnect
      $shift_in connect $net
      set net [[$inst findITerm QN] getNet]
    }
    # The output keeps its port buffer, which now takes the new last
    # register. Timing repair may have merged the old end's shift path into
    # the buffers and inverters of its functional loads, so no cell between
    # the old end and the port buffer is moved: one that drives other loads
    # would take them along to the new end.
    set old_end [[[lindex $order end] findITerm QN] getNet]
    if {$net ne $old_end} {
      set port_net [$output getNet]
      set port_driver [net_driver $port_net]
      set port_loads 0
      foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr port_loads
        }
      }
      if {$port_driver ne "" && ![is_port $port_driver] && $port_loads == 0
          && [is_pass_cell [[$port_driver getInst] getMaster]]} {
        set port_buffer [$port_driver getInst]
        foreach input [$port_buffer getITerms] {
          if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT"} {
            lappend freed [$input getNet]
            $input disconnect
            $input connect $net
          }
        }
      } else {
        $output disconnect
        $output connect $net
        lappend freed $port_net
      }
    }
    incr removed [remove_dangling $freed]
  }
}
puts "scan: chains reordered by clock leaf, $crossings_before shifts between leaves before and $crossings_after after"
puts "scan: $removed buffers of the old shift path removed"
