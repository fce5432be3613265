# Clock and scan of the new flip-flops

source [file join [file dirname [info script]] common.tcl]
open_scenes 2_place 1
set block [ord::get_db_block]
source $layout_dir/patch.tcl
set touched {}

# Time the clock tree on its routed wires
extract_routes $layout_dir/clock_scan.spef
read_constraints_again

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text {
    report_arrival -scene func_ss -digits 2 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Collect the leaf nets of a clock gate's tree, with the flops on each
proc tree_leaves {gate} {
  set leaves {}
  set pending [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# Hang each new flop on the leaf of its clock gate's tree whose arrival is
# nearest the mean arrival at that gate's flops. Distance to the leaf's
# driver costs 0.5 ps an um, so that a far leaf wins only on arrival.
set distance_cost 0.5
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name gate
  set flop [$block findInst $name]
  set leaves [tree_leaves $gate]
  if {![llength $leaves]} {
    error "clock gate $gate drives no tree of flops"
  }
  set total 0.0
  set count 0
  set leaf_arrivals {}
  foreach leaf $leaves {
    lassign $leaf net flops
    set arrival [late_arrival [lindex $flops 0]]
    lappend leaf_arrivals $arrival
    foreach iterm $flops {
      set total [expr {$total + [late_arrival $iterm]}]
      incr count
    }
  }
  set target [expr {$total / $count}]
  set best ""
  set best_cost 1e12
  foreach leaf $leaves arrival $leaf_arrivals {
    lassign $leaf net flops
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set far [expr {$driver eq "" ? 0.0 : [distance [center $driver] [center $flop]]}]
    set cost [expr {abs($arrival - $target) + $distance_cost * $far}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $far [llength $flops]]
    }
  }
  lassign $best net arrival far sinks
  [$flop findITerm CLK] connect $net
  lappend touched [$net getName]
  lappend new_flops $flop
  puts [format "eco clock: %s on %s (%d flops), arrival %.1f ps against a mean of %.1f ps over %d flops of %s, driver %.1f um away" \
    $name [$net getName] $sinks $arrival $target $count $gate $far]
}

# Find the scan link nearest the new flops: a flop whose scan input is the
# QN of another flop
set middle {0 0}
foreach flop $new_flops {
  set middle [list [expr {[lindex $middle 0] + [lindex [center $flop] 0] / [llength $new_flops]}] \
                   [expr {[lindex $middle 1] + [lindex [center $flop] 1] / [llength $new_flops]}]]
}
set best ""
set best_far 1e12
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || $inst in $new_flops || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set previous ""
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      set previous [$iterm getInst]
    }
  }
  if {$previous eq ""} {
    continue
  }
  set far [expr {[distance [center $inst] $middle] + [distance [center $previous] $middle]}]
  if {$far < $best_far} {
    set best_far $far
    set best [list $previous $inst]
  }
}
if {$best eq ""} {
  error "no scan link between two flops found"
}
lassign $best previous next

# Put the new flops in order from the link's first flop
set ordered [lsort -real -index 0 [lmap flop $new_flops {
  list [distance [center $flop] [center $previous]] $flop
}]]
set chain_flops [concat [list $previous] [lmap entry $ordered {lindex $entry 1}] [list $next]]

# Route the chain through the new flops. Each flop inverts, and two more keep
# the chain's polarity.
set scan_enable [[$next findITerm SE] getNet]
[$next findITerm SI] disconnect
for {set index 1} {$index < [llength $chain_flops]} {incr index} {
  set from [lindex $chain_flops [expr {$index - 1}]]
  set to [lindex $chain_flops $index]
  set net [[$from findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$from getName]_QN"]
    [$from findITerm QN] connect $net
  }
  [$to findITerm SI] connect $net
  lappend touched [$net getName]
}
foreach flop $new_flops {
  [$flop findITerm SE] connect $scan_enable
}
lappend touched [$scan_enable getName]
puts "eco scan: [llength $new_flops] flops between [$previous getName] and [$next getName], [format %.1f $best_far] um from the link"

# Find the chain from its scan input port, back through flops and buffers
set net [[$previous findITerm SI] getNet]
set chain ""
for {set step 0} {$step < 100000 && $chain eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      break
    }
  }
  if {$chain ne ""} {
    break
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "the scan path into [$previous getName] has no driver"
  }
  set input [expr {[$driver findITerm SI] ne "NULL" ? "SI" : "A"}]
  set net [[$driver findITerm $input] getNet]
}
if {$chain eq ""} {
  error "no scan input port found before [$previous getName]"
}

# Write the chain list with the longer chain
set source [open [file join [file dirname $base_db] scan_chains.txt]]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set report [open $layout_dir/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^(\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> number length inverting first last] && $number == $chain} {
    set length [expr {$length + [llength $new_flops]}]
    set line [format "%d %d %d %s %s" $number $length [expr {$length % 2}] $first $last]
    puts "eco scan: chain $chain now $length flops"
  }
  puts $report $line
}
close $report

write_touched_nets 3_clock_scan $touched
save_stage 3_clock_scan
