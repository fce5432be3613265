# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
open_stage 6_place
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie-off cone that drove a scan output before stitching
proc remove_drivers {net} {
  set pending {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend pending [$iterm getInst]
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      set loads 0
      foreach other [$input getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach other [$input getITerms] {
          $other disconnect
          lappend pending [$other getInst]
        }
        odb::dbNet_destroy $input
      }
    }
    puts "  removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
}

# Collect the scan flops and check that only the synchronizer stays out
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare_pattern [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops [list {*}[center $inst] $inst]
  } elseif {[scan_twin $master] ne "" && ![string match $scan_exclude [$inst getName]]} {
    error "flop [$inst getName] ($master) was not swapped"
  }
}
set count [llength $flops]
puts "scan stitch: $count flops in $scan_chains chains"

# Cut the flops into strips of equal count from west to east, then walk each
# strip north along its west half and back south along its east half, in
# bands that alternate direction, so that both chain ends sit near the south pins
set by_x [lsort -real -index 0 $flops]
set band 2.0
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain length inverting first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order {}
  foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {1 -1} {
    set keyed {}
    foreach entry $half {
      lassign $entry x y inst
      set row [expr {int(floor($y / $band))}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list [expr {$direction * $row}] $key $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # Connect scan_in, then each flop's QN to the next flop's SI
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # Drive scan_out through a buffer so that the port load stays off the last flop
  set out_net [port_net "scan_out\[$chain\]"]
  remove_drivers $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $order end]] x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED

  set length [llength $order]
  puts [format "  chain %2d: %5d flops, %s" $chain $length [expr {$length % 2 ? "inverting" : "not inverting"}]]
  puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect

save_stage 7_scan_stitch
