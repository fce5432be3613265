# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Point of a list nearest its centroid
proc nearest_to_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centroid [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best [lindex $points 0]
  foreach point $points {
    if {[distance $point $centroid] < [distance $best $centroid]} {
      set best $point
    }
  }
  return $best
}

# Find the staging row and the middle channel's fence
set staging_top $core_y0
set staging_east $core_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set staging_top [expr {max($staging_top, [um [$box yMax]])}]
    set staging_east [expr {max($staging_east, [um [$box xMax]])}]
  }
}
set fence [$block findRegion bank_control]
set fence_box [lindex [$fence getBoundaries] 0]
set fence_edges [list [um [$fence_box xMin]] [um [$fence_box yMin]] [um [$fence_box xMax]] [um [$fence_box yMax]]]

proc in_fence {point} {
  lassign $::fence_edges x0 y0 x1 y1
  lassign $point x y
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Collect the control registers: flip-flops of the control units whose
# register is at most spare_control_bits wide, and the fenced bank control
set register_bits [dict create]
set register_points [dict create]
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set point [center $inst]
  lappend cell_points $point
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^([a-z_]+)\.} $name -> unit] || $unit ni $spare_units} {
    continue
  }
  set register [regsub -all {\\\[[0-9]+\\\]} [regsub {\$.*$} $name ""] ""]
  dict incr register_bits $register
  dict lappend register_points $register $point
}
set control_points {}
dict for {register points} $register_points {
  if {[dict get $register_bits $register] <= $spare_control_bits} {
    lappend control_points {*}$points
  }
}
set fenced 0
foreach inst [$fence getRegionInsts] {
  lappend control_points [center $inst]
  incr fenced
}
puts [format "spares: %d control register bits in %d registers, %d fenced bank control cells" \
  [expr {[llength $control_points] - $fenced}] [dict size $register_points] $fenced]

# Seed one cluster in each dense grid square that holds control logic
set squares [dict create]
foreach point $control_points {
  lassign $point x y
  set key [expr {int(($x - $core_x0) / $spare_dense_pitch)}],[expr {int(($y - $core_y0) / $spare_dense_pitch)}]
  dict lappend squares $key $point
}
set clusters {}
dict for {key points} $squares {
  lappend clusters [nearest_to_centroid $points]
}
set seeded [llength $clusters]

# Add a cluster at every control point still out of reach
foreach point [lsort -real -index 0 $control_points] {
  set reached 0
  foreach cluster $clusters {
    if {[distance $point $cluster] <= $spare_reach} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend clusters $point
  }
}
set dense [llength $clusters]
puts "spares: $seeded dense clusters seeded, [expr {$dense - $seeded}] added for reach"

# Cover the rest of the upper tier and the east end on the coarse grid,
# away from the staging row's macro channels
set squares [dict create]
foreach point $cell_points {
  lassign $point x y
  if {$y < $staging_top && $x < $staging_east} {
    continue
  }
  set key [expr {int(($x - $core_x0) / $spare_sparse_pitch)}],[expr {int(($y - $core_y0) / $spare_sparse_pitch)}]
  dict lappend squares $key $point
}
dict for {key points} $squares {
  set candidate [nearest_to_centroid $points]
  set covered 0
  foreach cluster $clusters {
    if {[distance $candidate $cluster] <= $spare_sparse_pitch / 2} {
      set covered 1
      break
    }
  }
  if {!$covered && [llength $points] >= 100} {
    lappend clusters $candidate
  }
}
puts "spares: [expr {[llength $clusters] - $dense}] sparse clusters"

# Keep the clusters off the bank arbiters and the rows around them, which
# the change order's ECO fills with its own cells. A cluster there moves
# below the arbiters inside the middle channel, or above them outside it.
# Only the arbiter cells in the fence count, since one that placement drew
# out of it would stretch the keep-out over the die.
set arbiter_edges {}
foreach inst [$block getInsts] {
  if {[string match $spare_arbiters [$inst getName]] && [in_fence [center $inst]]} {
    lassign [center $inst] x y
    if {$arbiter_edges eq ""} {
      set arbiter_edges [list $x $y $x $y]
    }
    lassign $arbiter_edges x0 y0 x1 y1
    set arbiter_edges [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
if {$arbiter_edges eq ""} {
  error "no cell matches $spare_arbiters in the fence"
}
lassign $arbiter_edges x0 y0 x1 y1
set keep_out [list [expr {$x0 - $spare_arbiter_margin}] [expr {$y0 - $spare_arbiter_margin}] \
  [expr {$x1 + $spare_arbiter_margin}] [expr {$y1 + $spare_arbiter_margin}]]
lassign $keep_out x0 y0 x1 y1
set cluster_width [um [[$db findMaster $spare_tie] getWidth]]
foreach {name kind count} $spare_mix {
  set cluster_width [expr {$cluster_width + $count * [um [[$db findMaster $name] getWidth]]}]
}
set moved 0
set kept {}
foreach cluster $clusters {
  lassign $cluster x y
  set reach [expr {$cluster_width / 2}]
  if {$x + $reach >= $x0 && $x - $reach <= $x1 && $y >= $y0 && $y <= $y1} {
    set cluster [list $x [expr {[in_fence $cluster] ? $y0 - 1.0 : $y1 + 1.0}]]
    incr moved
  }
  lappend kept $cluster
}
set clusters $kept
puts [format "spares: %d clusters moved off the arbiters, kept out of x %.1f to %.1f um, y %.1f to %.1f um" $moved $x0 $x1 $y0 $y1]

# A move can leave a control point out of reach: give each such point a
# cluster of its own, moved off the arbiters by the same rule
set readded 0
foreach point [lsort -real -index 0 $control_points] {
  set reached 0
  foreach cluster $clusters {
    if {[distance $point $cluster] <= $spare_reach} {
      set reached 1
      break
    }
  }
  if {$reached} {
    continue
  }
  lassign $point x y
  set reach [expr {$cluster_width / 2}]
  if {$x + $reach >= $x0 && $x - $reach <= $x1 && $y >= $y0 && $y <= $y1} {
    set point [list $x [expr {[in_fence $point] ? $y0 - 1.0 : $y1 + 1.0}]]
  }
  lappend clusters $point
  incr readded
}
puts "spares: $readded clusters added for reach after the moves"

# Check the reach of every control point to its two nearest clusters
set worst_first 0.0
set worst_second 0.0
foreach point $control_points {
  set distances [lsort -real [lmap cluster $clusters {distance $point $cluster}]]
  set worst_first [expr {max($worst_first, [lindex $distances 0])}]
  set worst_second [expr {max($worst_second, [lindex $distances 1])}]
}
puts [format "spares: every control point within %.1f um of a cluster and %.1f um of a second" $worst_first $worst_second]
if {$worst_first > $spare_reach} {
  error "a control point is [format %.1f $worst_first] um from its nearest spare cluster, over $spare_reach um"
}

# Place each cluster's cells side by side in the row at its point, with
# every input on the cluster's tie cell, and keep repair off the gates
set tie_master [$db findMaster $spare_tie]
set row_height [um [$tie_master getHeight]]
set cells 0
set index 0
foreach cluster $clusters {
  set prefix [format "spare_%02d" $index]
  set masters [list $tie_master tielo]
  foreach {name kind count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend masters [$db findMaster $name] ${kind}_$n
    }
  }
  set width 0.0
  foreach {master label} $masters {
    set width [expr {$width + [um [$master getWidth]]}]
  }
  lassign $cluster x y
  set x [expr {min(max($x - $width / 2, $core_x0), $core_x1 - $width)}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {master label} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um [$master getWidth]]}]
    if {$label eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    # Spare flops stay free: the tree builder stops on a dont_touch flop
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {[in_fence $cluster]} {
      $fence addInst $inst
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect
puts "spares: [llength $clusters] clusters, $cells cells"
