# Detailed route

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 11_grt 1

detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/antenna_route.rpt

# Remove the pin column obstructions, which only steered the router
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $pin_column_layers} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "$removed pin column obstructions removed"

save_stage 12_route
