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
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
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

# Aim the macros a little ahead of the registers' mean arrival
set sum 0.0
set count 0
set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"]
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
