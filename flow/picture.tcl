# Layout picture

source [file join [file dirname [info script]] load.tcl]
read_layouts
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/placed.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$layout_dir/placed_full.png"}]

# Draw at 0.2 um a pixel, since coarser drawings leave out the cells, and hide the power grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture written to $picture"
