# Staging control wires and room for the arbiters

source [file join [file dirname [info script]] .. flow scenes.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_grt"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$layout_dir/staging_wires_$stage.txt"}]
open_scenes $stage 1
set block [ord::get_db_block]
set report [open $report_file w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Find the arbiter cells
set arbiters {}
foreach inst [$block getInsts] {
  if {[string match {u_staging.u_arb[0-3]/*} [$inst getName]]} {
    lappend arbiters $inst
  }
}
if {![llength $arbiters]} {
  error "no cell of u_staging.u_arb0 to u_arb3 in $stage"
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $arbiters {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [um [$box xMin]])}]
  set y0 [expr {min($y0, [um [$box yMin]])}]
  set x1 [expr {max($x1, [um [$box xMax]])}]
  set y1 [expr {max($y1, [um [$box yMax]])}]
}
say [format "arbiters: %d cells within x %.2f to %.2f, y %.2f to %.2f um" [llength $arbiters] $x0 $x1 $y0 $y1]

# Walk from each staging macro's control pins back through buffers to the logic driver
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$out getNet]]
        }
      }
    }
  }
  return $nets
}

set control_pins {addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] we_in ce_in}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  foreach pin $control_pins {
    set net [[$inst findITerm $pin] getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set driver [driver_of $net]
    }
    if {$driver eq ""} {
      error "no driver found for [$inst getName]/$pin"
    }
    set root_name [$net getName]
    if {![info exists root($root_name)]} {
      set root($root_name) [list $driver [tree_nets $net]]
      lappend roots $root_name
    }
    regexp {gen_bank\\?\[(\d)\\?\]\.u_(low|high)} [$inst getName] -> bank half
    lappend sinks($root_name) "$bank$half/$pin"
  }
}
say "control trees: [llength $roots] logic drivers of [expr {8 * [llength $control_pins]}] macro pins"

# Measure each tree's wire by layer, global routes before detailed routing
set all_nets {}
foreach name $roots {
  lappend all_nets {*}[lmap net [lindex $root($name) 1] {$net getName}]
}
set routed [expr {[string match {1[2-4]_*} $stage] ? "-detailed_route" : "-global_route"}]
set length_file $report_file.lengths
report_wire_length -net $all_nets $routed -verbose -file $length_file
set lengths [open $length_file]
gets $lengths header
set layers [lmap field [lrange $header 5 end-3] {string map {_wl {}} $field}]
while {[gets $lengths line] >= 0} {
  set fields [regsub -all {\s+} [string trim $line] " "]
  set values [split $fields " "]
  set wire([lindex $values 1]) [lrange $values 5 [expr {4 + [llength $layers]}]]
}
close $lengths
file delete $length_file

foreach layer $layers {
  set total($layer) 0.0
}
say [format "%-28s %-4s %-12s %8s %8s  %s" driver bank pin "hpwl um" "wire um" "by layer $layers"]
set sum_hpwl 0.0
set sum_wire 0.0
foreach name $roots {
  lassign $root($name) driver nets
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] [lmap net $nets {set net}]] {
    if {[string match *dbITerm $iterm]} {
      lassign [$iterm getAvgXY] ok x y
      lappend xs [um $x]
      lappend ys [um $y]
      continue
    }
    foreach sink [$iterm getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lassign [$sink getAvgXY] ok x y
        lappend xs [um $x]
        lappend ys [um $y]
      }
    }
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set by_layer [lrepeat [llength $layers] 0.0]
  foreach net $nets {
    set net_name [$net getName]
    if {![info exists wire($net_name)]} {
      error "net $net_name has no $routed length"
    }
    set by_layer [lmap a $by_layer b $wire($net_name) {expr {$a + $b}}]
  }
  set length [tcl::mathop::+ {*}$by_layer]
  foreach layer $layers value $by_layer {
    set total($layer) [expr {$total($layer) + $value}]
  }
  set sum_hpwl [expr {$sum_hpwl + $hpwl}]
  set sum_wire [expr {$sum_wire + $length}]
  set banks [lsort -unique [lmap sink $sinks($name) {string index $sink 0}]]
  set pins [lsort -unique [lmap sink $sinks($name) {lindex [split $sink /] 1}]]
  say [format "%-28s %-4s %-12s %8.1f %8.1f  %s" [[$driver getInst] getName] [join $banks ,] [join $pins ,] \
    $hpwl $length [join [lmap value $by_layer {format %.0f $value}] " "]]
}
say [format "control wire: hpwl %.0f um, wire %.0f um (%s), %s" $sum_hpwl $sum_wire \
  [join [lmap layer $layers {format "%s %.0f" $layer $total($layer)}] ", "] [string trimleft $routed -]]

# Time the grant paths: into the macros' control pins and through the arbiters
if {$routed eq "-detailed_route" && [file exists $layout_dir/final.spef]} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $layout_dir/final.spef
  }
  set parasitics "final.spef"
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes"
}
read_constraints_again
set control_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    foreach pin $control_pins {
      lappend control_ends [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
  }
}
set arbiter_outputs {}
foreach inst $arbiters {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend arbiter_outputs [get_pins [$iterm getName]]
    }
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -scenes func_ss -to $control_ends -format end -group_path_count 3
  report_checks -path_delay max -scenes func_ss -through $arbiter_outputs -format end -group_path_count 3
}
puts $paths
puts $report $paths
set control_slack [get_property [lindex [find_timing_paths -path_delay max -scenes func_ss -to $control_ends] 0] slack]
set arbiter_slack [get_property [lindex [find_timing_paths -path_delay max -scenes func_ss -through $arbiter_outputs] 0] slack]
say [format "grant paths at SS (%s): %.1f ps into the macros' control pins, %.1f ps through the arbiters" \
  $parasitics $control_slack $arbiter_slack]

# Count free sites near the arbiters. Fill and decap cells count as free,
# since a change can take their place, and so do sites under placement
# blockages, which are counted apart.
set spacers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set spacer([$inst getName]) 1
  }
}
set radii {10 20 40}
set reach [tcl::mathfunc::max {*}$radii]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set boxes [lmap inst $arbiters {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
foreach radius $radii {
  set free($radius) 0
  set blocked($radius) 0
  set fenced($radius) 0
}
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Mark the spans that cells other than fill take, row by row
set window [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] || [$box yMax] < [lindex $window 1]
      || [$box yMin] > [lindex $window 3] || [info exists spacer([$inst getName])]} {
    continue
  }
  lappend spans([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax]]
}
set span_bottoms [array names spans]

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] < [lindex $window 1] || [$row_box yMin] > [lindex $window 3]} {
    continue
  }
  set site_width [um [[$row getSite] getWidth]]
  set row_x0 [um [$row_box xMin]]
  set sites [$row getSiteCount]
  set row_y [um [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
  set taken [lrepeat $sites 0]
  foreach bottom $span_bottoms {
    if {$bottom >= [$row_box yMax]} {
      continue
    }
    foreach span $spans($bottom) {
      lassign $span sx0 sx1 sy1
      if {$sy1 <= [$row_box yMin]} {
        continue
      }
      set first [expr {max(0, int(floor(([um $sx0] - $row_x0) / $site_width + 1e-6)))}]
      set last [expr {min($sites, int(ceil(([um $sx1] - $row_x0) / $site_width - 1e-6)))}]
      for {set site $first} {$site < $last} {incr site} {
        lset taken $site 1
      }
    }
  }

  # Judge each free site by its distance to the nearest arbiter cell
  set near_boxes {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($by0 - $row_y, $row_y - $by1) <= $reach} {
      lappend near_boxes $box
    }
  }
  if {![llength $near_boxes]} {
    continue
  }
  for {set site 0} {$site < $sites} {incr site} {
    if {[lindex $taken $site]} {
      continue
    }
    set x [expr {$row_x0 + ($site + 0.5) * $site_width}]
    if {$x < $x0 - $reach || $x > $x1 + $reach} {
      continue
    }
    set nearest 1e9
    foreach box $near_boxes {
      lassign $box bx0 by0 bx1 by1
      set dx [expr {max($bx0 - $x, $x - $bx1, 0)}]
      set dy [expr {max($by0 - $row_y, $row_y - $by1, 0)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $reach} {
      continue
    }
    set under 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $row_y > $by0 && $row_y < $by1} {
        set under 1
        break
      }
    }
    set inside 0
    foreach box $fence_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $row_y > $by0 && $row_y < $by1} {
        set inside 1
        break
      }
    }
    foreach radius $radii {
      if {$nearest <= $radius} {
        incr free($radius)
        incr blocked($radius) $under
        incr fenced($radius) $inside
      }
    }
  }
}
foreach radius $radii {
  say [format "free sites within %d um of the arbiters: %d, %d of them under placement blockages, %d in a placement region" \
    $radius $free($radius) $blocked($radius) $fenced($radius)]
}
close $report
puts "report written to $report_file"
