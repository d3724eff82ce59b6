# Scan twins for the plain registers

set block [ord::get_db_block]
set clocks [register_clocks [dict keys $scan_chains]]
set synchronizers [synchronizer_registers $clocks $synchronizer_stages]

# Every register must be reached by one of the chain clocks
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && ![dict exists $clocks $inst]} {
    error "register [$inst getName] is reached by no chain clock"
  }
}

set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Replace each register by its twin under the same name. The twins have only QN,
# which holds the same value as a plain QN register's, so a register with Q gets
# an inverter behind it.
set swapped 0
set inverters 0
foreach inst [scan_candidates $clocks $synchronizers $scan_flop_twins] {
  set name [$inst getName]
  set twin [scan_twin [$inst getMaster] $scan_flop_twins]
  set suffix [lindex [cell_base [$twin getName]] 1]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]

  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [find_master $scan_inverter$suffix] ${name}_q]
      [$inst findITerm QN] connect $inverted
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
      incr inverters
    } else {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan: $swapped registers swapped to scan twins, $inverters inverters added"
puts "scan: [dict size $synchronizers] synchronizer registers stay plain"
