# Layout picture

source [file join [file dirname [info script]] common.tcl]

# Highlights exist only in the viewer, so the script needs openroad -gui
if {![gui::enabled]} {
  error "image: run openroad with -gui"
}

# Read the finished layout
read_lefs
read_def [flow_path IMAGE_DEF $pnr_dir/5_final.def]
set block [ord::get_db_block]

# Units by name prefix, with highlight group and legend name
set units {
  lane_rx    0 {lane receive} {^g_lane\\?\[[0-9]\\?\]\.u_lane_rx\.}
  lane_align 1 {lane align}   {^g_lane\\?\[[0-9]\\?\]\.u_lane_align\.}
  deskew     2 deskew         {^u_deskew\.}
  parse      3 parse          {^u_parse\.}
  staging    4 staging        {^u_staging\.}
  line_out   5 {line out}     {^u_line_out\.}
  passthru   6 pass-through   {^u_passthru\.}
  management 7 management     {^u_(mgmt_port|regs)\.}
}

# Seed every unit with its named cells
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  foreach {unit group legend pattern} $units {
    if {[regexp $pattern $name]} {
      dict set unit_of $inst $unit
      lappend queue $inst
      break
    }
  }
}
puts "image: [llength $queue] named unit cells"

# Synthesis numbers the logic between flops without a unit prefix, so give
# each such cell the unit of the nearest named cell, across signal nets of
# small fanout. Repair buffers, clock trees and scan cells stay neutral.
set fanout_limit 24
set seen_nets [dict create]
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $unit_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen_nets $net]} {
      continue
    }
    dict set seen_nets $net 1
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > $fanout_limit} {
      continue
    }
    foreach term $terms {
      set other [$term getInst]
      if {[dict exists $unit_of $other] || ![regexp {^_[0-9]+_$} [$other getName]]} {
        continue
      }
      dict set unit_of $other $unit
      lappend queue $other
    }
  }
}

# Highlight each unit
set counts [dict create]
foreach {unit group legend pattern} $units {
  set group_of($unit) $group
  dict set counts $unit 0
}
dict for {inst unit} $unit_of {
  gui::highlight_inst [$inst getName] $group_of($unit)
  dict incr counts $unit
}
puts "image: [llength $queue] cells by unit: $counts"

# Name the memories below the die, tags on a second line to clear the payload names
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set label_size 9
set line_height 4.6
set macro_names {
  {u_deskew.g_lane\[0\].u_ring.u_macro} {deskew 0} 0
  {u_deskew.g_lane\[1\].u_ring.u_macro} {deskew 1} 0
  {u_deskew.g_lane\[2\].u_ring.u_macro} {deskew 2} 0
  {u_deskew.g_lane\[3\].u_ring.u_macro} {deskew 3} 0
  u_staging.u_tags.u_macro tags 1
  u_staging.u_payload_high.u_macro {payload high} 0
  u_staging.u_payload_low.u_macro {payload low} 0
}
foreach {name label line} $macro_names {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {-1.0 - $line * $line_height}]
  add_label -position [list $x $y] -anchor "top center" -color white -size $label_size $label
}

# Mark each spare cluster at the centre of its cells. Every highlight group
# already shows a unit, so the spares are drawn as labels in a colour of their own.
set spare_color #ff8000
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_tie_(.*)$} $name -> cluster] || [regexp {^spare_(.*)_[0-9]+$} $name -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
  }
}
dict for {cluster places} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / 1000.0 / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / 1000.0 / [llength $places]}]
  add_label -position [list $x $y] -anchor center -color $spare_color -size $label_size "\u25a0"
}
puts "image: [dict size $clusters] spare clusters marked"

# Legend in the viewer's highlight colours, wrapped to a second line at the die edge
set legend_colors [list #00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff #606060 $spare_color]
set legend_y [expr {-1.0 - 2 * $line_height - 1.0}]
set x 1.0
foreach {unit group legend pattern} [concat $units {other 8 {other cells} {} spare 9 {spare cells} {}}] {
  set width [expr {2.5 * [string length $legend] + 10.0}]
  if {$x + $width > $die_width} {
    set x 1.0
    set legend_y [expr {$legend_y - $line_height}]
  }
  add_label -position [list $x $legend_y] -anchor "top left" -color [lindex $legend_colors $group] -size $label_size "\u25a0"
  add_label -position [list [expr {$x + 4.6}] $legend_y] -anchor "top left" -color #d0d0d0 -size $label_size $legend
  set x [expr {$x + $width}]
}
set image_bottom [expr {$legend_y - $line_height - 2.0}]

# Draw cells only, north up
set options {}
foreach control {Layers/* Nets/* Instances/Physical/* Misc/Regions Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/*} {
  lappend options -display_option [list $control false]
}
set image_file [flow_path IMAGE $pnr_dir/reports/layout.png]
set image_width [flow_path IMAGE_WIDTH 900]
save_image -area [list 0 $image_bottom $die_width $die_height] -width $image_width {*}$options $image_file
puts "image: $image_file"
