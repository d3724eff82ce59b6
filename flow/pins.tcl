# Pin order

# Bits of a port in index order, or the port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  set prefix "$name\["
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first $prefix $bit] == 0} {
      set index [string range $bit [string length $prefix] end-1]
      lappend bits [list $index $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc port_list {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Pins along one edge, from a start position in steps, cycling through the layers
proc place_edge_pins {ports edge start step layers} {
  global die_width die_height
  set index 0
  foreach port $ports {
    set position [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      south {set location [list $position 0]}
      north {set location [list $position $die_height]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Even spread of a group over a stretch of an edge, from its first end
proc spread_pins {ports edge from to layers} {
  global pin_pitch_min
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  if {abs($step) < $pin_pitch_min} {
    error "[llength $ports] pins do not fit between $from and $to on the $edge edge"
  }
  place_edge_pins $ports $edge [expr {$from + $step / 2.0}] $step $layers
}

# Pins land on the nearest free track
suppress_message PPL 70

set middle_y [expr {$die_height / 2.0}]
set edge_clearance [expr {$core_margin + 1.0}]

# West: pass-through input on the northern half, top down
set pass_in [port_bits pt_in]
spread_pins $pass_in west [expr {$die_height - $edge_clearance}] [expr {$middle_y + 1.0}] $pin_layers_horizontal

# East: pass-through output at the same heights and layers, so the bus runs straight
set index 0
foreach port [port_bits pt_out] {
  set west_pin [lindex [[[ord::get_db_block] findBTerm [lindex $pass_in $index]] getBPins] 0]
  set box [lindex [$west_pin getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set layer [[$box getTechLayer] getName]
  place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# West, southern half: register port below the middle, then its scan chain, then time of day
set register_port [port_list {mgmt_clk mgmt_rst_n mgmt_req mgmt_we mgmt_addr mgmt_wdata mgmt_ack mgmt_err mgmt_rdata}]
set management_scan {}
foreach chain [dict get $scan_chains mgmt_clk] {
  lappend management_scan scan_in\[$chain\] scan_out\[$chain\]
}
set west_south [concat $register_port $management_scan [port_bits tod_in]]
spread_pins $west_south west [expr {$middle_y - 1.0}] $edge_clearance $pin_layers_horizontal

# East, southern half: line port
set line_port [port_list {line_valid line_ready line_data}]
spread_pins $line_port east [expr {$middle_y - 1.0}] $edge_clearance $pin_layers_horizontal

# South: each lane's pins centered on its logic, west of its register file, with
# the lane's scan chain at both ends
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set chain [lindex [dict get $scan_chains [lindex $lane_clocks $lane]] 0]
  set data [port_bits rx_data$lane]
  set half [expr {[llength $data] / 2}]
  set ports [concat scan_in\[$chain\] [lrange $data 0 [expr {$half - 1}]] rx_clk$lane rx_rst_n$lane \
    [lrange $data $half end] scan_out\[$chain\]]
  set logic_left [expr {$core_left + $lane * $lane_pitch}]
  set logic_right [expr {$core_left + ($lane + 1) * $lane_pitch - $regfile_width - $macro_halo}]
  set center [expr {($logic_left + $logic_right) / 2.0}]
  set start [expr {$center - ([llength $ports] - 1) * $lane_pin_pitch / 2.0}]
  place_edge_pins $ports south $start $lane_pin_pitch $pin_layers_vertical
}

# North: the core clock at the center with its reset and the scan enable beside it
set center_x [expr {$die_width / 2.0}]
place_edge_pins {scan_en core_clk core_rst_n} north [expr {$center_x - $north_pin_pitch}] $north_pin_pitch $pin_layers_vertical

# North: each core chain's pins over the middle of its strip, west to east
set core_chains [dict get $scan_chains core_clk]
set strip_width [expr {($core_right - $core_left) / [llength $core_chains]}]
set strip 0
foreach chain $core_chains {
  set strip_center [expr {$core_left + ($strip + 0.5) * $strip_width}]
  place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] north \
    [expr {$strip_center - $scan_pin_offset}] [expr {2.0 * $scan_pin_offset}] $pin_layers_vertical
  incr strip
}

# Every port must have its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
