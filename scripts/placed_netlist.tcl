# Netlist of the placed database

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/2_placed.odb
set block [ord::get_db_block]

# Leave out the cells without a signal pin (taps, fill and decaps), which
# hold no logic and have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "netlist: $left_out cells of [join $physical {, }] left out"

write_verilog -remove_cells $physical $pnr_dir/2_placed.v
puts "netlist: [expr {[llength [$block getInsts]] - $left_out}] instances written to $pnr_dir/2_placed.v"
