# Floorplan

source [file join [file dirname [info script]] load.tcl]
set_thread_count $thread_count
read_layouts
read_libraries
read_verilog $netlist
link_design $design_name

# Measure the netlist as it will be after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![string match $scan_exclude [$inst getName]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + [um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "cells %.1f um2, after scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]

# Place the held core and report how full the netlist starts
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the starting figures for the floorplan check
set figures [open $layout_dir/floorplan_figures.txt w]
puts $figures [format "scan_cell_area_um2 %.3f" $scan_area]
puts $figures [format "macro_area_um2 %.3f" $macro_area]
puts $figures [format "core_width_um %.3f" $core_width]
puts $figures [format "core_height_um %.3f" $core_height]
close $figures

save_stage 1_floorplan
