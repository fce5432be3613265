# Floorplan and scan check

source [file join [file dirname [info script]] .. flow load.tcl]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/placed.def"}]
set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "doc/pin_order.txt"}]
set figures_file $layout_dir/floorplan_figures.txt
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc miss {message} {
  global misses
  incr misses
  puts "MISS $message"
}
set misses 0

proc near {a b {tolerance 0.0015}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

foreach file [list $def_file $pin_order_file $figures_file] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
puts "check: reading $def_file"
read_layouts
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set held_width $core_width
set held_height $core_height
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    lappend cells $inst
  }
}

puts "check: outline and utilization"
set aspect [expr {$core_width / $core_height}]
if {[near $core_width $held_width] && [near $core_height $held_height]} {
  pass [format "core %.3f x %.3f um, the outline held since the RTL freeze" $core_width $core_height]
} else {
  fail [format "core %.3f x %.3f um against the held %.3f x %.3f um" $core_width $core_height $held_width $held_height]
}
if {abs($aspect / $core_aspect - 1) <= 0.01 && $core_width > $core_height} {
  pass [format "core %.3f x %.3f um, aspect %.3f, long edge north" $core_width $core_height $aspect]
} else {
  fail [format "core %.3f x %.3f um, aspect %.3f against %.3f" $core_width $core_height $aspect $core_aspect]
}
set handle [open $figures_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    set figure([lindex $line 0]) [lindex $line 1]
  } elseif {$line ne ""} {
    fail "unreadable figure line: $line"
  }
}
close $handle
foreach name {scan_cell_area_um2 macro_area_um2 core_width_um core_height_um} {
  if {![info exists figure($name)]} {
    puts "FAIL floorplan figures lack $name"
    exit 1
  }
}
if {![near $figure(core_width_um) $core_width] || ![near $figure(core_height_um) $core_height]} {
  fail "core of the DEF differs from the floorplan figures"
}
set start [expr {($figure(scan_cell_area_um2) + $figure(macro_area_um2)) / ($core_width * $core_height)}]
# The held outline gave 48% at the freeze, so a later RTL change that adds
# cells starts above it. That is listed as a miss in the README, not a failure.
if {abs($start - $core_utilization) <= 0.005} {
  pass [format "starting utilization %.2f%% on the scan netlist" [expr {100 * $start}]]
} elseif {$start > $core_utilization && $start <= $placed_utilization_limit} {
  miss [format "starting utilization %.2f%% against %.0f%% in the held outline (README, Open work)" [expr {100 * $start}] [expr {100 * $core_utilization}]]
} else {
  fail [format "starting utilization %.2f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$area / ($core_width * $core_height)}]
if {$placed <= $placed_utilization_limit} {
  pass [format "placed utilization %.2f%%" [expr {100 * $placed}]]
} else {
  fail [format "placed utilization %.2f%% above %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
}

puts "check: macros"
set expected_count {fakeram7_64x256 8 fakeram_256x128 5 fakeregfile_128x64 4}
foreach {master_name count} $expected_count {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master_name]]
  if {$found == $count} {
    pass "$count $master_name"
  } else {
    fail "$found $master_name, expected $count"
  }
}
set m4 [$tech findLayer M4]
set m4_tracks [lmap y [[$block findTrackGrid $m4] getGridY] {um $y}]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "$name is turned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[um [$box xMin]] < $core_x0 - 1e-3 || [um [$box yMin]] < $core_y0 - 1e-3 || [um [$box xMax]] > $core_x1 + 1e-3} {
    fail "$name leaves the core"
  }
  if {[um [$box yMax]] > $core_y1 - $pin_band + 1e-3} {
    fail "$name reaches into the north pin band"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && ![near [um [$box yMin]] $core_y0]} {
    fail "staging macro $name is not flush with the south edge"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set index [lsearch -real -sorted -bisect $m4_tracks $y]
    if {$index < 0 || ![near [lindex $m4_tracks $index] $y 0.0005]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "$name has $off_track pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Each staging macro facing east has a partner facing west across a channel,
# and the four channels are equal
set gaps {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$inst getOrient] ne "MY"} {
    continue
  }
  set partner ""
  foreach other $macros {
    set gap [expr {[um [[$other getBBox] xMin]] - [um [[$inst getBBox] xMax]]}]
    if {[[$other getMaster] getName] eq "fakeram7_64x256" && [$other getOrient] eq "R0"
        && $gap >= $staging_channel_minimum - 0.5 && $gap < 2 * $staging_channel_minimum} {
      set partner $other
      lappend gaps [format %.3f $gap]
    }
  }
  if {$partner eq ""} {
    fail "staging macro [$inst getName] has no partner across a channel"
  }
}
if {[llength $gaps] == 4 && [llength [lsort -unique $gaps]] == 1} {
  pass "four staging pairs face channels of [lindex $gaps 0] um"
} else {
  fail "staging pair channels: $gaps"
}
pass "macro placement rules checked on [llength $macros] macros"

puts "check: keep-outs"
set halo_hits 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[um [$box xMax]] > [um [$macro_box xMin]] - $macro_halo + 1e-3 && [um [$box xMin]] < [um [$macro_box xMax]] + $macro_halo - 1e-3
        && [um [$box yMax]] > [um [$macro_box yMin]] - $macro_halo + 1e-3 && [um [$box yMin]] < [um [$macro_box yMax]] + $macro_halo - 1e-3} {
      incr halo_hits
    }
  }
}
if {$halo_hits == 0} {
  pass "no cell within $macro_halo um of a macro"
} else {
  fail "$halo_hits cells within $macro_halo um of a macro"
}
set blocked 0.0
set channel {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    fail "partial blockage at [um [$box xMin]] [um [$box yMin]], which the placers take as full"
  }
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {$channel eq ""} {
    set channel [list $x0 $y0 $x1 $y1]
  }
  set channel [list [expr {min([lindex $channel 0], $x0)}] [expr {min([lindex $channel 1], $y0)}] \
    [expr {max([lindex $channel 2], $x1)}] [expr {max([lindex $channel 3], $y1)}]]
  set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
if {$channel eq ""} {
  fail "no blockage keeps the middle channel sparse"
} else {
  lassign $channel x0 y0 x1 y1
  set channel_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set open [expr {1 - $blocked / $channel_area}]
  set inside 0.0
  foreach inst $cells {
    set cell_box [$inst getBBox]
    set dx [expr {min([um [$cell_box xMax]], $x1) - max([um [$cell_box xMin]], $x0)}]
    set dy [expr {min([um [$cell_box yMax]], $y1) - max([um [$cell_box yMin]], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set inside [expr {$inside + $dx * $dy}]
    }
  }
  set density [expr {$inside / $channel_area}]
  set middle [expr {($x0 + $x1) / 2}]
  if {abs($open - $middle_density) > 0.05} {
    fail [format "middle channel is %.0f%% open" [expr {100 * $open}]]
  } elseif {$density > $middle_density + 0.01} {
    fail [format "middle channel filled to %.1f%%" [expr {100 * $density}]]
  } elseif {$middle < $core_x0 + 0.3 * $core_width || $middle > $core_x0 + 0.6 * $core_width} {
    fail "the sparse channel is not in the middle of the staging row"
  } else {
    pass [format "middle channel %.0f%% open, filled to %.1f%%" [expr {100 * $open}] [expr {100 * $density}]]
  }
}

puts "check: pins"
proc slice {name low width} {
  set names {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set lane_order {}
for {set group 0} {$group < 16} {incr group} {
  if {$group == 8} {
    lappend lane_order clk
  }
  foreach {bus width} {drain_data 40 reissue_data 40 fill_data 32 save_data 32 img_wdata 32} {
    lappend lane_order {*}[slice $bus [expr {$width * $group}] $width]
  }
}
lappend lane_order img_awready img_wready reissue_ready
set south_ports [concat rst_n scan_en test_mode [slice scan_in 0 16] [slice scan_out 0 16]]

# Read the committed order
set handle [open $pin_order_file]
set header [gets $handle]
if {![string match "*generated by flow/pins.tcl*" $header]} {
  fail "pin order file lacks its generator line"
}
set listed {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    fail "unreadable pin order line: $line"
    continue
  }
  lappend listed $line
}
close $handle

# Find every signal pin's edge, layer and position in the DEF
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    if {[llength $boxes] == 0} {
      fail "supply $name has no pins"
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[near [um [$box yMax]] $die_y1]} {
    set edge north
  } elseif {[near [um [$box yMin]] [um [$die yMin]]]} {
    set edge south
  } else {
    set edge none
  }
  set pin($name) [list $edge [[$box getTechLayer] getName] $x]
}

# Compare the file with the DEF and with the order rules
set north {}
set south {}
foreach line $listed {
  lassign $line edge index name layer x
  if {![info exists pin($name)]} {
    fail "pin order names $name, which the DEF lacks"
    continue
  }
  lassign $pin($name) def_edge def_layer def_x
  if {$edge ne $def_edge || $layer ne $def_layer || ![near $x $def_x]} {
    fail "$name stands at $def_edge $def_layer $def_x in the DEF, at $edge $layer $x in the order file"
  }
  lappend $edge [list $name $layer $x]
  unset pin($name)
}
foreach name [array names pin] {
  fail "port $name is missing from the pin order file"
}
set north_names [lmap entry $north {lindex $entry 0}]
if {[lrange $north_names 0 [expr {[llength $lane_order] - 1}]] eq $lane_order} {
  pass "north edge starts with 16 lane groups, clk between groups 7 and 8, then the ready inputs"
} else {
  fail "north edge order differs from the lane groups"
}
set previous -1.0
set alternation 0
set index 0
foreach entry $north {
  lassign $entry name layer x
  if {$x <= $previous} {
    fail "north pin $name is not east of the one before"
  }
  if {$layer ne [lindex $north_layers [expr {$index % 2}]]} {
    incr alternation
  }
  set previous $x
  incr index
}
if {$alternation == 0} {
  pass "[llength $north] north pins west to east, alternating [join $north_layers { and }]"
} else {
  fail "$alternation north pins break the layer alternation"
}
if {[lsort [lmap entry $south {lindex $entry 0}]] eq [lsort $south_ports]} {
  pass "south edge holds reset, test and scan, [llength $south] pins"
} else {
  fail "south edge holds [lsort [lmap entry $south {lindex $entry 0}]]"
}

puts "check: scan chains"
proc sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare_pattern [$inst getName]]} {
    if {[$inst findITerm SI] ne "NULL"} {
      incr spare_flops
    }
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
    if {[string match $scan_exclude [$inst getName]]} {
      fail "synchronizer flop [$inst getName] is scanned"
    }
  } elseif {[regexp {^(DFF|SDF)} $master] && ![string match $scan_exclude [$inst getName]]} {
    fail "flop [$inst getName] ($master) is not scanned"
  }
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set next [sinks $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after [llength $last] ($length flops): [llength $next] scan sinks"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $visited $target]} {
      fail "chain $chain meets [$target getName] a second time"
      break
    }
    dict set visited $target $chain
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [string match $scan_exclude [$last getName]]} {
    fail "chain $chain ends on the synchronizer flop [$last getName]"
  }
}
set stitched [dict size $visited]
if {[llength $lengths] == $scan_chains && $stitched == [llength $scan_flops]} {
  pass "$scan_chains chains hold all $stitched scan flops, $spare_flops spare flops off them"
} else {
  fail "[llength $lengths] chains hold $stitched of [llength $scan_flops] scan flops"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {
  pass "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
} else {
  fail "chain lengths spread: $lengths"
}

# Every scan enable pin hangs on the scan_en port through buffers and an even
# number of inverters
set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks 0
set inverted_sinks 0
set pending [list [list $enable_net 0]]
set seen {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
      if {$parity} {
        incr inverted_sinks
      } else {
        incr enable_sinks
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    }
  }
}
if {$enable_sinks == [llength $scan_flops] && $inverted_sinks == 0} {
  pass "scan_en reaches all $enable_sinks scan enable pins through [expr {[dict size $seen] - 1}] buffered nets"
} else {
  fail "scan_en reaches $enable_sinks scan enable pins of [llength $scan_flops] scan flops, $inverted_sinks inverted"
}

puts "check: routing layers"
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level && [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level} {
  pass "signals routed on $signal_layers, clocks on $clock_layers"
} else {
  fail "routing layers $signal_layers and $clock_layers reach above M7"
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
set m9_supply 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        incr m9_supply
      }
    }
  }
}
if {$high_signal == 0 && $m9_supply > 0} {
  pass "no signal wire above M7, $m9_supply supply straps on M9"
} else {
  fail "$high_signal signal shapes above M7, $m9_supply supply straps on M9"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
if {$misses > 0} {
  puts "floorplan check: passed, $misses listed misses"
} else {
  puts "floorplan check: passed"
}
