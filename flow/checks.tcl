# Checks that stop the flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults {}

# Constraints that match nothing
foreach line [split $constraint_log "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}

# Endpoints without a constraint
tee -variable endpoint_log -quiet {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There are ([0-9]+) unconstrained endpoints} $endpoint_log match count]} {
  lappend faults "timing: $count unconstrained endpoints"
  puts $endpoint_log
}

# Macros placed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro: [$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net grid is not whole ($message)"
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "check failed: $fault"
  }
  error "[llength $faults] flow checks failed"
}
puts "checks: constraints, endpoints, macros and supplies pass"
