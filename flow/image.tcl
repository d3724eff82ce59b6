# Layout picture

source [file join [file dirname [info script]] common.tcl]

# Read the layout of the stage that IMAGE_DEF names, the finished one by default
read_lefs
read_def [flow_path IMAGE_DEF $pnr_dir/5_final.def]

# Draw cells, macros and the wires of the lower layers; the upper layers, the
# supply grid and the fill would hide them
set options {}
foreach layer $image_hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option [list Instances/Physical/* false]

set image_file [flow_path IMAGE $pnr_dir/reports/layout.png]
save_image -resolution $image_resolution {*}$options $image_file
puts "image: $image_file"
