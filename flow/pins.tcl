# Pin placement

source [file join [file dirname [info script]] load.tcl]
open_stage 4_pdn
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set die_y1 [um [$die yMax]]
set die_y0 [um [$die yMin]]
set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$layout_dir/pin_order.txt"}]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc slice {name low width} {
  set names {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# List the north edge: 16 lane groups west to east, the clock between the
# halves, then the ready inputs and the rest of the control group
set north {}
for {set group 0} {$group < 16} {incr group} {
  if {$group == 8} {
    lappend north clk
  }
  lappend north {*}[slice drain_data [expr {40 * $group}] 40]
  lappend north {*}[slice reissue_data [expr {40 * $group}] 40]
  lappend north {*}[slice fill_data [expr {32 * $group}] 32]
  lappend north {*}[slice save_data [expr {32 * $group}] 32]
  lappend north {*}[slice img_wdata [expr {32 * $group}] 32]
}
lappend north img_awready img_wready reissue_ready
lappend north {*}[bits fill_tag 8] fill_valid fill_ready fill_credit fill_taken
lappend north save_valid save_ready save_credit drain_valid drain_ready reissue_valid
lappend north img_awvalid {*}[bits img_awaddr 40] img_wvalid {*}[bits img_wstrb 64]
lappend north img_bvalid img_bready {*}[bits img_bresp 2]
lappend north tap_valid tap_first {*}[bits tap_data 64]
lappend north {*}[bits stat_state 2] stat_done stat_error {*}[bits stat_error_code 3]

set south_control {rst_n scan_en test_mode}

# Every signal port must be listed exactly once
set listed [concat $north $south_control [bits scan_in 16] [bits scan_out 16]]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "listed port $name is not in the design"
  }
  if {[info exists seen($name)]} {
    error "port $name is listed twice"
  }
  set seen($name) 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![info exists seen([$bterm getName])]} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# Find the tracks of a layer that stay clear of its power straps
proc free_tracks {layer_name x0 x1} {
  global strap_clearance
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[um [$layer getWidth]] / 2}]
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend blocked [list [expr {[um [$box xMin]] - $strap_clearance - $half_width}] \
            [expr {[um [$box xMax]] + $strap_clearance + $half_width}]]
        }
      }
    }
  }
  set blocked [lsort -real -index 0 -unique $blocked]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [um $x]
    if {$x < $x0 || $x > $x1} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set free 0
        break
      }
      if {[lindex $range 0] > $x} {
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc place_on_edge {name layer_name x edge} {
  global pin_depth die_y0 die_y1 placed
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  if {$edge eq "north"} {
    set y [expr {$die_y1 - $pin_depth / 2}]
  } else {
    set y [expr {$die_y0 + $pin_depth / 2}]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $pin_depth]
  lappend placed [list $edge $name $layer_name $x]
}

# Spread the north pins evenly over the core width, alternating M5 and M7,
# each on the first free track at or past its share of the edge. The shares
# end short of the east corner so that pins pushed past a strap catch up.
set placed {}
foreach layer $north_layers {
  set tracks($layer) [free_tracks $layer $core_x0 $core_x1]
  set next($layer) 0
  set last($layer) -1.0
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set spacing($layer) [expr {2 * $pitch - 1e-6}]
}
set step [expr {($core_x1 - $core_x0 - 2 * $macro_halo) / [llength $north]}]
set last_x -1.0
set index 0
foreach name $north {
  set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
  set target [expr {max($core_x0 + ($index + 0.5) * $step, $last_x + 0.01, $last($layer) + $spacing($layer))}]
  while {$next($layer) < [llength $tracks($layer)] && [lindex $tracks($layer) $next($layer)] < $target} {
    incr next($layer)
  }
  if {$next($layer) >= [llength $tracks($layer)]} {
    error "north edge full at port $name"
  }
  set x [lindex $tracks($layer) $next($layer)]
  place_on_edge $name $layer $x north
  set last($layer) $x
  set last_x $x
  incr index
}
puts [format "north: %d pins from %.3f to %.3f um" [llength $north] [lindex $placed 0 3] $last_x]

# Find the south edge spans that no macro covers
set spans {}
set x $core_x0
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [um [[$inst getBBox] yMin]] <= $core_y0 + 1e-3} {
    lappend south_macros [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
}
foreach range [lsort -real -index 0 $south_macros] {
  if {[lindex $range 0] - $x > 2 * $macro_halo} {
    lappend spans [list [expr {$x + $macro_halo}] [expr {[lindex $range 0] - $macro_halo}]]
  }
  set x [lindex $range 1]
}
if {$core_x1 - $x > 2 * $macro_halo} {
  lappend spans [list [expr {$x + $macro_halo}] [expr {$core_x1 - $macro_halo}]]
}

# Give reset and test control the span nearest the middle, and each chain's
# pins the span nearest its share of the width
proc nearest_span {x} {
  global spans
  set best 0
  set best_distance 1e9
  set index 0
  foreach span $spans {
    set distance [expr {max([lindex $span 0] - $x, $x - [lindex $span 1], 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
set core_width [expr {$core_x1 - $core_x0}]
lappend span_pins([nearest_span [expr {$core_x0 + $core_width / 2}]]) {*}$south_control
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set span [nearest_span [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]]
  lappend span_pins($span) "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Center each span's pins on free tracks at the south pin pitch
foreach span [lsort -integer [array names span_pins]] {
  lassign [lindex $spans $span] x0 x1
  set span_tracks [free_tracks $south_layer $x0 $x1]
  set names $span_pins($span)
  set x [expr {($x0 + $x1) / 2 - ([llength $names] - 1) * $south_pin_pitch / 2}]
  foreach name $names {
    set track [lsearch -real -sorted -bisect $span_tracks $x]
    if {$track < 0 || $track + 1 >= [llength $span_tracks]} {
      error "south span $span has no room for $name"
    }
    set x [lindex $span_tracks [expr {$track + 1}]]
    place_on_edge $name $south_layer $x south
    set x [expr {$x + $south_pin_pitch}]
  }
}
puts "south: [llength [concat {*}[lmap span [array names span_pins] {set span_pins($span)}]]] pins in [array size span_pins] spans"

# Write the pin order for integration
set order [open $pin_order_file w]
puts $order "# Pin order of pdr, generated by flow/pins.tcl from the layout; do not edit."
puts $order "# edge index port layer x_um"
set index 0
set previous_edge ""
foreach entry [lsort -index 0 [lsort -real -index 3 $placed]] {
  lassign $entry edge name layer x
  if {$edge ne $previous_edge} {
    set index 0
    set previous_edge $edge
  }
  puts $order [format "%s %d %s %s %.3f" $edge $index $name $layer $x]
  incr index
}
close $order
puts "pin order written to $pin_order_file"

save_stage 5_pins
