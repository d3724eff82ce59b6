# Layout picture of the ECO, with the spare cells in use

# Draw the layout as release 1.4's picture does, from the ECO's DEF
source [file join $::env(FLOW_DIR) image.tcl]

# Mark each spare cell that the change list names, in a colour of its own
set used_color #ffffff
set used 0
set list_file [open $::env(ECO_CHANGES)]
set lines [split [read $list_file] \n]
close $list_file
set renamed [dict create]
foreach line $lines {
  if {[regexp {^rename (\S+) (\S+)} $line -> old new]} {
    dict set renamed $old $new
  }
}
foreach line $lines {
  if {[regexp {^spare \S+\s+(\S+)} $line -> name]} {
    if {[dict exists $renamed $name]} {
      set name [dict get $renamed $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "image: no spare $name in the layout"
    }
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -anchor center -color $used_color -size $label_size "\u25cf"
    incr used
  }
}
if {$used == 0} {
  error "image: the change list names no spare"
}
puts "image: $used spares in use marked"

# Add the legend entry after the last one and draw again
set legend_text "spare cells in use"
if {$x + 2.5 * [string length $legend_text] + 10.0 > $die_width} {
  set x 1.0
  set legend_y [expr {$legend_y - $line_height}]
  set image_bottom [expr {$legend_y - $line_height - 2.0}]
}
add_label -position [list $x $legend_y] -anchor "top left" -color $used_color -size $label_size "\u25cf"
add_label -position [list [expr {$x + 4.6}] $legend_y] -anchor "top left" -color #d0d0d0 -size $label_size $legend_text
save_image -area [list 0 $image_bottom $die_width $die_height] -width $image_width {*}$options $image_file
puts "image: $image_file"
