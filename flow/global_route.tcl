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

# Hold the nets of late paths to their length. Around the congestion over the
# staging row the router sends nets the long way, and a few of those carry
# late paths. Each round gives every net of a path that misses the margin,
# and spans at least late_net_min_span um, a limit of late_net_stretch times
# its span, and routes the die again, so that these nets go first. The 1.05
# GHz grade runs no round.
proc net_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} {
    return 0.0
  }
  return [expr {[um [expr {$x1 - $x0}]] + [um [expr {$y1 - $y0}]]}]
}
set limited [dict create]
if {$late_net_rounds > 0} {
  estimate_parasitics -global_routing
  set best [sta::worst_slack -max]
}
for {set round 1} {$round <= $late_net_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $late_net_margin]
  open_trial
  set added 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $limited [get_full_name $net]]} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set span [net_span $db_net]
      if {$span < $late_net_min_span} {
        continue
      }
      limit_net_length $net [expr {$late_net_stretch * $span}]
      dict set limited [get_full_name $net] $round
      incr added
    }
  }
  if {$added == 0} {
    close_trial 0
    puts "late nets round $round: no net to limit"
    break
  }
  global_route -congestion_report_file $layout_dir/congestion_grt.rpt
  estimate_parasitics -global_routing
  set after [sta::worst_slack -max]
  puts [format "late nets round %d: %d ends under %.1f ps, %d nets limited (%d in all), worst slack %.1f ps before, %.1f ps after" \
    $round [llength $ends] $late_net_margin $added [dict size $limited] $best $after]
  if {$after < $best} {
    # Take the round back, routes and limits
    close_trial 0
    dict for {name added_in} $limited {
      if {$added_in == $round} {
        dict unset limited $name
      }
    }
    estimate_parasitics -global_routing
    puts [format "late nets round %d taken back: worst slack %.1f ps" $round [sta::worst_slack -max]]
    break
  }
  close_trial 1
  set best $after
}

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
