# Netlist queries

# Kit cell names
proc cell_base {master_name} {
  if {[regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $master_name match base suffix]} {
    return [list $base $suffix]
  }
  return [list $master_name ""]
}

proc is_pass_cell {master} {
  set name [$master getName]
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_register {master} {
  if {[$master isBlock] || [is_clock_gate $master]} {
    return 0
  }
  set clock_pin [$master findMTerm CLK]
  return [expr {$clock_pin ne "NULL"}]
}

# A pin of the block rather than of a cell
proc is_port {object} {
  return [string match *dbBTerm $object]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Macros of one master, by name
proc macros_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Register of each clock port, through buffers, inverters and clock gates
proc trace_clock {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  set sinks {}
  set queue [list [$port getNet]]
  set seen [dict create]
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
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_pass_cell $master]} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc register_clocks {clock_ports} {
  set clocks [dict create]
  foreach port $clock_ports {
    foreach inst [trace_clock $port] {
      dict set clocks $inst $port
    }
  }
  return $clocks
}

# Nets of the clock networks, through buffers, inverters and clock gates
proc clock_nets {clock_ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port_name $clock_ports {
    set port [$block findBTerm $port_name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend queue [$port getNet]
    }
  }
  set nets [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_pass_cell $master]} {
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Nets below a clock net, through buffers and inverters but not clock gates,
# that drive register clock pins with the net's own polarity
proc clock_leaf_nets {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_registers 1
      } elseif {[is_pass_cell $master]} {
        set flip [expr {$inverted ^ [string match *INV* [$master getName]]}]
        foreach output [output_iterms $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $flip]
          }
        }
      }
    }
    if {$drives_registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Cell that drives a pin, looking through buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_pass_cell [$inst getMaster]]} {
      return $driver
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input getSigType] eq "SIGNAL" && [$input getIoType] eq "INPUT"} {
        set next $input
      }
    }
    if {$next eq ""} {
      return $driver
    }
    set iterm $next
  }
  return ""
}

# Pins that an output reaches, looking through buffers and inverters
proc data_readers {inst} {
  set readers {}
  set queue [output_iterms $inst]
  while {[llength $queue] > 0} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend readers $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set reader [$iterm getInst]
      if {[is_pass_cell [$reader getMaster]]} {
        lappend queue {*}[output_iterms $reader]
      } else {
        lappend readers $iterm
      }
    }
  }
  return $readers
}

# Pins that a net reaches, looking through buffers and inverters
proc net_readers {net} {
  set readers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set reader [$iterm getInst]
      if {[is_pass_cell [$reader getMaster]]} {
        foreach output [output_iterms $reader] {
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

# Registers at the bits of a bus port: those that its inputs reach, or those
# that drive its outputs, looking through buffers and inverters
proc bus_registers {bus} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach reader [net_readers [$bterm getNet]] {
        if {[is_register [[$reader getInst] getMaster]] && [[$reader getMTerm] getName] eq "D"} {
          lappend registers [$reader getInst]
        }
      }
    } else {
      set driver [net_driver [$bterm getNet]]
      while {$driver ne "" && ![is_port $driver] && [is_pass_cell [[$driver getInst] getMaster]]} {
        set input [[$driver getInst] findITerm A]
        set driver [expr {$input eq "NULL" ? "" : [net_driver [$input getNet]]}]
      }
      if {$driver ne "" && ![is_port $driver] && [is_register [[$driver getInst] getMaster]]} {
        lappend registers [$driver getInst]
      }
    }
  }
  return [lsort -unique $registers]
}

# Synchronizer stages: a register that takes its data straight from a register of
# another clock and feeds only the D pins of its own clock's registers, then those
# registers, up to the given number of stages
proc synchronizer_registers {clocks stages} {
  set synchronizers [dict create]
  set frontier {}
  dict for {inst clock} $clocks {
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    set source [data_source $data]
    if {$source eq "" || [is_port $source]} {
      continue
    }
    set source_inst [$source getInst]
    if {![dict exists $clocks $source_inst] || [dict get $clocks $source_inst] eq $clock} {
      continue
    }
    set next_stages {}
    foreach reader [data_readers $inst] {
      if {[is_port $reader] || [[$reader getMTerm] getName] ne "D"} {
        set next_stages {}
        break
      }
      set reader_inst [$reader getInst]
      if {![dict exists $clocks $reader_inst] || [dict get $clocks $reader_inst] ne $clock} {
        set next_stages {}
        break
      }
      lappend next_stages $reader_inst
    }
    if {[llength $next_stages] > 0} {
      dict set synchronizers $inst 1
      lappend frontier {*}$next_stages
    }
  }

  for {set stage 2} {$stage <= $stages} {incr stage} {
    set next {}
    foreach inst [lsort -unique $frontier] {
      if {[dict exists $synchronizers $inst]} {
        continue
      }
      dict set synchronizers $inst $stage
      foreach reader [data_readers $inst] {
        if {![is_port $reader] && [[$reader getMTerm] getName] eq "D"} {
          set reader_inst [$reader getInst]
          if {[dict exists $clocks $reader_inst] && [dict get $clocks $reader_inst] eq [dict get $clocks $inst]} {
            lappend next $reader_inst
          }
        }
      }
    }
    set frontier $next
  }
  return $synchronizers
}

# Plain registers that get a scan twin
proc scan_candidates {clocks synchronizers twins} {
  set candidates {}
  dict for {inst clock} $clocks {
    lassign [cell_base [[$inst getMaster] getName]] base suffix
    if {[dict exists $twins $base] && ![dict exists $synchronizers $inst]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc master_area {master} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc scan_twin {master twins} {
  lassign [cell_base [$master getName]] base suffix
  return [find_master [dict get $twins $base]$suffix]
}

# Clock of the registers nearest to a macro's inputs, counted level by level
proc nearest_clock {macro clocks wanted} {
  set level [list $macro]
  set seen [dict create $macro 1]
  for {set depth 0} {$depth < 64 && [llength $level] > 0} {incr depth} {
    set votes [dict create]
    set next {}
    foreach cell $level {
      set register [is_register [$cell getMaster]]
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$register && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [is_port $driver]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen $source]} {
          continue
        }
        dict set seen $source 1
        lappend next $source
        if {[dict exists $clocks $source] && [dict get $clocks $source] in $wanted} {
          dict incr votes [dict get $clocks $source]
        }
      }
    }
    if {[dict size $votes] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set level $next
  }
  return ""
}
