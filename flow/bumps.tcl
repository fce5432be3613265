# Bump feed points for sign-off's drop analysis

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/[expr {[info exists ::env(BUMP_STAGE)] ? $::env(BUMP_STAGE) : "14_final"}].odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Find the M9 straps of each supply
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  if {![llength $straps($net_name)]} {
    error "no M9 straps on $net_name"
  }
}

# Centre the chip's bump grid on the die, VDD and VSS alternating like a
# chessboard, and feed each strap of the bump's net that a pad covers at up
# to three points. Bumps at the die's edge feed the straps inside it.
set half_pad [expr {$bump_size / 2.0}]
set first_x [expr {$width / 2.0 - $bump_pitch * floor($width / 2.0 / $bump_pitch)}]
set first_y [expr {$height / 2.0 - $bump_pitch * floor($height / 2.0 / $bump_pitch)}]
set points(VDD) {}
set points(VSS) {}
set column 0
for {set x $first_x} {$x <= $width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $first_y} {$y <= $height} {set y [expr {$y + $bump_pitch}]} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap x0 x1 y0 y1
      set centre [expr {($x0 + $x1) / 2.0}]
      if {abs($centre - $x) > $half_pad} {
        continue
      }
      foreach offset [list [expr {-$half_pad}] 0 $half_pad] {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $y0 && $point_y <= $y1} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr fed
        }
      }
    }
    set inside [expr {$x >= $half_pad && $x <= $width - $half_pad && $y >= $half_pad && $y <= $height - $half_pad}]
    if {!$fed && $inside} {
      error [format "bump %s at %.1f %.1f covers no strap of its net" $net_name $x $y]
    }
    puts [format "bump %s at %.1f %.1f, %d points" $net_name $x $y $fed]
    incr row
  }
  incr column
}

# Print the sources as TOML
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[\n  [join $points($net_name) ",\n  "],\n\]"
}
