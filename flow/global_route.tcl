# Global route and repair on its wires

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 10_cts 1

# Keep vias off the macros' pin columns. The macros' M4 supply rails start
# 24 nm inside their pins, so a via dropped onto a pin from M3 or M5 shorts
# its landing to a rail, and the pins must be reached along M4.
set block [ord::get_db_block]
set columns 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach layer $pin_column_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {$x0 - [dbu $pin_column_margin]}] $y0 [expr {$x1 + [dbu $pin_column_margin]}] $y1
  }
  incr columns
}
puts "$columns macro pin columns kept clear on $pin_column_layers"

# Route on M2 to M7 and stop on any overflow
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/congestion_grt.rpt -verbose

# Time on the routes, with the ports at the tree's mean arrival
estimate_parasitics -global_routing
read_constraints_again
report_scenes

# Repair setup and hold, then setup again where the hold buffers cost it,
# and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect

# Repair antennas, if the rules find any
set antennas [check_antennas -report_file $layout_dir/antenna_grt.rpt]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $layout_dir/antenna_repaired.rpt
}

estimate_parasitics -global_routing
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_grt
