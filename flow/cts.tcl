# Clock tree and repair after it

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 8_repair
set block [ord::get_db_block]

# Give each input port a buffer of its own ahead of its loads, so that no
# port meets logic directly once hold repair has split its net
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  set_dont_touch $buffer
  incr port_buffers
}
puts "$port_buffers input ports given a buffer"
detailed_placement

# Take the macros off the clock before the tree is built. The tree builder
# would give them a tree of their own, clocked well ahead of the registers
# that talk to them, and hold repair would then pay for the difference.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni $macro_clock_pins || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst [[$pin getMTerm] getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins disconnected"

# Build the tree on M5 wires with large buffers and bounded skew
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan inputs and scan output buffers that a net reaches through buffers
# and inverter pairs, of any family that repair may choose (BUF, HB, INV,
# CKINVDC), as scripts/scan_chains.py traces them
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend ::scan_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $chain has [llength $sinks] scan sinks after [llength $flops] flops"
    }
    set inst [[lindex $sinks 0] getInst]
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Leaf driver and clock gate of a flop, from its clock net up to the root
proc clock_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return root
}

proc clock_gate {leaf} {
  global gate_of
  if {[info exists gate_of($leaf)]} {
    return $gate_of($leaf)
  }
  set block [ord::get_db_block]
  set gate ungated
  set inst [$block findInst $leaf]
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set above NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    set inst $above
  }
  set gate_of($leaf) $gate
  return $gate
}

proc link_figures {chains} {
  set figures [dict create length 0.0 same_leaf 0 same_gate 0 different_gates 0]
  foreach flops $chains {
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        dict set figures length [expr {[dict get $figures length] + abs($x1 - $x0) + abs($y1 - $y0)}]
        set leaf0 [clock_leaf $previous]
        set leaf1 [clock_leaf $inst]
        if {$leaf0 eq $leaf1} {
          dict incr figures same_leaf
        } elseif {[clock_gate $leaf0] eq [clock_gate $leaf1]} {
          dict incr figures same_gate
        } else {
          dict incr figures different_gates
        }
      }
      set previous $inst
    }
  }
  return [format "%d links on one leaf, %d on one gate, %d across gates, %.0f um" \
    [dict get $figures same_leaf] [dict get $figures same_gate] [dict get $figures different_gates] [dict get $figures length]]
}

proc route_key {insts} {
  global middle die_top
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  return [expr {$x < $middle ? $y : 2 * $die_top - $y}]
}

# Count the ends short of a hold margin, at scan inputs and elsewhere
proc hold_ends {margin} {
  set scan 0
  set other 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} {
      incr scan
    } else {
      incr other
    }
  }
  return "[expr {$scan + $other}] hold ends under $margin ps, $scan of them scan inputs"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc late_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene func_ss -digits 2 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Collect the ungated nets of the tree, down to the clock gates
set ungated {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Aim the macros a little ahead of the registers' mean arrival, leaving out
# the spare flops, whose clocks are tied low
set sum 0.0
set count 0
set registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"] {
  if {![string match $spare_pattern [get_full_name $pin]]} {
    lappend registers $pin
  }
}
for {set index 0} {$index < [llength $registers]} {incr index 50} {
  set sum [expr {$sum + [late_arrival [lindex $registers $index]]}]
  incr count
}
set target [expr {$sum / $count - $macro_clock_lead}]
puts [format "registers' mean clock arrival %.1f ps at SS, macros aimed at %.1f ps" [expr {$sum / $count}] $target]

# Drive each macro clock pin from a buffer beside it, fed by the ungated net
# whose arrival and distance are estimated to bring the pin nearest the aim
set drivers {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list $net [pin_location $iterm] [late_arrival [get_pins [[$iterm getInst] getName]/Y]]]
    }
  }
}
proc choose_driver {pin_x pin_y correction} {
  global drivers target macro_buffer_delay wire_delay_square wire_delay_linear length_cost
  set best ""
  set best_cost 1e30
  foreach driver $drivers {
    lassign $driver net location arrival
    set length [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    set estimate [expr {$arrival + $correction + $macro_buffer_delay + $wire_delay_square * $length * $length + $wire_delay_linear * $length}]
    set cost [expr {abs($estimate - $target) + $length_cost * $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $length $estimate]
    }
  }
  return $best
}

set index 0
set hookups {}
foreach entry $macro_clocks {
  lassign $entry inst pin_name
  set pin [$inst findITerm $pin_name]
  lassign [pin_location $pin] pin_x pin_y
  lassign [choose_driver $pin_x $pin_y 0.0] net length estimate
  $pin connect $net
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list $pin_x $pin_y] -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
  lappend hookups [list $inst $pin_name $pin_x $pin_y [get_full_name $buffer] $estimate]
  puts [format "  %-52s %-4s from %-24s %6.1f um, about %5.1f ps" [$inst getName] $pin_name [$net getName] $length $estimate]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Move the buffers that missed the aim to another net, with the miss taken
# as the error of the estimate
foreach hookup $hookups {
  lassign $hookup inst pin_name pin_x pin_y buffer estimate
  set arrival [late_arrival [get_pins [$inst getName]/$pin_name]]
  if {abs($arrival - $target) <= $macro_clock_tolerance} {
    continue
  }
  lassign [choose_driver $pin_x $pin_y [expr {$arrival - $estimate}]] net length estimate
  set input [[$block findInst $buffer] findITerm A]
  $input disconnect
  $input connect $net
  puts [format "  %-52s %-4s moved to %-24s %6.1f um, about %5.1f ps" [$inst getName] $pin_name [$net getName] $length $estimate]
}
estimate_parasitics -placement

# Compare each macro's clock arrival with the aim
foreach hookup $hookups {
  lassign $hookup inst pin_name
  set arrival [late_arrival [get_pins [$inst getName]/$pin_name]]
  puts [format "  %-52s %-4s %6.1f ps, %+6.1f from the aim" [$inst getName] $pin_name $arrival [expr {$arrival - $target}]]
}

# Set the ports to the tree's mean arrival
read_constraints_again
report_clock_skew -digits 1
report_clock_latency -digits 1

# Restitch every chain so that neighbouring flops hang on one clock leaf.
# Stitched by location before the tree, neighbours fell on different gates
# and leaves, and in shift mode the skew between them had to be padded with
# hold buffers on half of all links. Each chain keeps its flops and length.
# Gates and their leaves are visited along the chain's own route, north in
# the west half of its strip and south in the east half.
set scan_buffers {}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [chain_flops $chain]
}
puts "scan links before restitching: [link_figures $chains]"
puts "before restitching: [hold_ends $hold_margin]"

set die_top [um [[$block getDieArea] yMax]]
set restitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set xs [lsort -real [lmap inst $flops {lindex [center $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]

  # Group the flops by gate and leaf
  array unset members
  array unset leaves
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    set gate [clock_gate $leaf]
    if {![info exists members($leaf)]} {
      lappend leaves($gate) $leaf
    }
    lappend members($leaf) $inst
  }

  # Order gates and the leaves of each gate by where their centroid falls on the route
  set gate_keys {}
  foreach gate [array names leaves] {
    set insts {}
    foreach leaf $leaves($gate) {
      lappend insts {*}$members($leaf)
    }
    lappend gate_keys [list $gate [route_key $insts]]
  }

  # Within a leaf, take the nearest flop next
  lassign [center [lindex $flops 0]] cursor_x cursor_y
  set order {}
  foreach entry [lsort -real -index 1 $gate_keys] {
    set gate [lindex $entry 0]
    set leaf_keys [lmap leaf $leaves($gate) {list $leaf [route_key $members($leaf)]}]
    foreach leaf_entry [lsort -real -index 1 $leaf_keys] {
      set remaining [lmap inst $members([lindex $leaf_entry 0]) {list $inst {*}[center $inst]}]
      while {[llength $remaining]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $remaining {
          set distance [expr {abs([lindex $item 1] - $cursor_x) + abs([lindex $item 2] - $cursor_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $remaining $best] inst cursor_x cursor_y
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
      }
    }
  }

  # Connect the scan input's net, then each flop's QN to the next flop's SI
  set net [[[lindex $flops 0] findITerm SI] getNet]
  set output [[$block findInst scan_out_buffer_$chain] findITerm A]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $output disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $output connect $net
  lappend restitched $order
}

# Remove the buffers that fed scan inputs alone and now drive nothing
set removed 0
set candidates [lsort -unique $scan_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
  set candidates $kept
}
puts "scan links after restitching: [link_figures $restitched], $removed idle buffers removed"

# Check the chains again and write their table
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain length inverting first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $restitched $chain]
  set traced [chain_flops $chain]
  if {$traced ne $order} {
    error "chain $chain traces to [llength $traced] flops after restitching, not its [llength $order]"
  }
  set length [llength $order]
  puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
estimate_parasitics -placement
puts "after restitching: [hold_ends $hold_margin]"

# Repair slews the tree and macros added, then setup at SS and hold at both corners
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 10_cts
