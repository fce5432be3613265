# Clock leaf and scan link of the new flip-flops

source [file join [file dirname [info script]] common.tcl]
open_scenes 1_edit 1
set block [ord::get_db_block]
source $layout_dir/change.tcl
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

# The clock gate or port at the head of a clock net's buffer chain
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Aim at the mean arrival of the peer registers
set peers {}
set peer_roots {}
foreach inst [$block getInsts] {
  if {[string match $metal_clock_peers [$inst getName]] && [is_flop $inst]} {
    lappend peers [late_arrival [$inst findITerm CLK]]
    lappend peer_roots [clock_root [[$inst findITerm CLK] getNet]]
  }
}
set peer_roots [lsort -unique $peer_roots]
puts "metal clock: the peers are clocked from [join $peer_roots {, }]"
if {![llength $peers]} {
  error "no register matches $metal_clock_peers"
}
set target [expr {[tcl::mathop::+ {*}$peers] / [llength $peers]}]
puts [format "metal clock: mean arrival %.1f ps over %d registers %s" $target [llength $peers] $metal_clock_peers]

# Hang each new flop on a leaf net within reach whose arrival lies within
# the tolerance of the peers' mean. Among those, the leaf whose wires stay
# lowest wins, then the nearest, because the leaf is routed again with the
# change and its upper layers are then left alone.
foreach entry $metal_flops {
  lassign $entry name register
  set flop [find_inst $name]
  set place [center $flop]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]
          && ![string match $spare_pattern [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }

    # Only a leaf of the peers' own clock, since a leaf behind another
    # clock gate would hold the new flop whenever that gate is off
    if {[clock_root $net] ni $peer_roots} {
      continue
    }
    set far 1e12
    foreach iterm $sinks {
      set far [expr {min($far, [distance [center [$iterm getInst]] $place])}]
    }
    if {$far > $metal_clock_reach} {
      continue
    }
    set arrival [late_arrival [lindex $sinks 0]]
    lappend candidates [list $net $arrival $far [top_layer $net] [llength $sinks]]
  }
  set within {}
  set nearest {}
  foreach candidate $candidates {
    set offset [expr {abs([lindex $candidate 1] - $target)}]
    lappend nearest [list $offset $candidate]
    if {$offset <= $metal_clock_tolerance} {
      lappend within $candidate
    }
  }
  if {[llength $within]} {
    set best [lindex [lsort -integer -index 3 [lsort -real -index 2 $within]] 0]
  } elseif {[llength $candidates]} {
    set best [lindex [lsort -real -index 0 $nearest] 0 1]
    puts "metal clock: no leaf within $metal_clock_tolerance ps of the mean, taking the nearest in arrival"
  } else {
    error "no clock leaf within $metal_clock_reach um of $name"
  }
  lassign $best net arrival far top sinks
  lappend touched {*}[reconnect $name CLK [$net getName]]
  puts [format "metal clock: %s (%s) on %s (%d flops), arrival %.1f ps against %.1f ps, %.1f um from its nearest flop, wires up to M%d; %d leaves within %.0f um, %d within %.0f ps" \
    $name $register [$net getName] $sinks $arrival $target $far $top [llength $candidates] $metal_clock_reach [llength $within] $metal_clock_tolerance]
}

# Join each new flop into a scan link within reach: a flop whose scan input
# is the QN of another flop. As for the clock, the link whose net stays
# lowest wins, then the shortest detour. The scan enable comes from the
# enable net within reach that stays lowest, then has the fewest pins, since
# that whole net is routed again.
foreach entry $metal_flops {
  lassign $entry name register
  set flop [find_inst $name]
  set place [center $flop]
  set links {}
  set enables [dict create]
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || [string match $spare_pattern [$inst getName]]} {
      continue
    }
    set far_next [distance [center $inst] $place]
    if {$far_next > $metal_clock_reach} {
      continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && ![dict exists $enables [$enable getName]]} {
      set pins [expr {[llength [$enable getITerms]] + [llength [$enable getBTerms]]}]
      dict set enables [$enable getName] [list [top_layer $enable] $pins $far_next]
    }
    set previous ""
    foreach iterm [[$scan_input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [[$iterm getInst] findITerm SI] ne "NULL"
          && ![string match $spare_pattern [[$iterm getInst] getName]]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq ""} {
      continue
    }
    set far [expr {$far_next + [distance [center $previous] $place]}]
    lappend links [list $previous $inst $far [top_layer [$scan_input getNet]]]
  }
  if {![llength $links] || ![dict size $enables]} {
    error "no scan link or scan enable within $metal_clock_reach um of $name"
  }
  lassign [lindex [lsort -integer -index 3 [lsort -real -index 2 $links]] 0] previous next far link_top
  set choices {}
  dict for {enable figures} $enables {
    lappend choices [list $enable {*}$figures]
  }
  lassign [lindex [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $choices]]] 0] \
    scan_enable enable_top enable_pins enable_far
  set link [[$previous findITerm QN] getNet]
  lappend touched {*}[reconnect $name SI [$link getName]]
  lappend touched {*}[reconnect [$next getName] SI [[[$flop findITerm QN] getNet] getName]]
  lappend touched {*}[reconnect $name SE $scan_enable]
  puts [format "metal scan: %s between %s and %s, %.1f um of link with wires up to M%d, of %d links within %.0f um" \
    $name [$previous getName] [$next getName] $far $link_top [llength $links] $metal_clock_reach]
  puts [format "metal scan: enable of %s from %s (%d pins, wires up to M%d), of %d enable nets within %.0f um" \
    $name $scan_enable $enable_pins $enable_top [dict size $enables] $metal_clock_reach]
}

write_touched_nets 2_clock_scan $touched
save_stage 2_clock_scan
