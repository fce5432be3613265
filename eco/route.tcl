# Incremental route of the changed nets

source [file join [file dirname [info script]] common.tcl]
open_scenes 3_clock_scan 1
set block [ord::get_db_block]

# Remove the wires of every net whose pins changed. The change was made in
# earlier sessions, so each of these nets is reconnected pin by pin after
# the incremental router starts, which is how it learns of them.
proc reroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  return $count
}

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set count [reroute [touched_nets]]
global_route -end_incremental
puts "eco route: $count nets routed again"

# Route in detail with the macro pin columns kept clear, as the base did
block_pin_columns
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
clear_pin_columns
set antennas [check_antennas -report_file $layout_dir/antenna_route.rpt]
puts "eco route: $antennas antenna violations"

save_stage 4_route
