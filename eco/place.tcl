# Placement of the new cells

source [file join [file dirname [info script]] common.tcl]
open_stage 1_edit
set block [ord::get_db_block]
set added [new_cells]

# Legalize the repair buffers that the edit took along with the new cells
set handle [open $layout_dir/1_edit.moved]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    lappend added [$block findInst $name]
  }
}
close $handle

# Take out the fill, which goes back after routing
remove_fillers

# Hold every other cell where it stands while the new cells are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco place: [llength $added] new cells, [llength $held] cells held"
join_fences $added
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Report where the new cells went
set xs {}
set ys {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend xs [um $x]
  lappend ys [um $y]
}
puts [format "eco place: new cells within x %.2f to %.2f um, y %.2f to %.2f um" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

save_stage 2_place
