# Layout picture

source [file join [file dirname [info script]] common.tcl]

# Read the placed layout
read_lefs
read_def $pnr_dir/2_placed.def

# Draw the cells and macros without the grid and wires
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Instances/Physical/* false]

set image_file [flow_path IMAGE $pnr_dir/reports/placed.png]
save_image -resolution $image_resolution {*}$options $image_file
puts "image: $image_file"
