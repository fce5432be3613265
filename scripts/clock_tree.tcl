# Clock insertion delay and skew

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(CLOCK_LAYOUT)
set corner $::env(CLOCK_CORNER)
set rows_file $::env(CLOCK_ROWS)
file delete -force $rows_file
puts "clock tree: $layout at the $corner corner"

# Read one corner's cells, and the macros' only view
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  error "unknown corner $corner, expected slow or fast"
}
set corner_code [dict get $corner_names $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_${date}.lib*]
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the layout, as a database or as DEF with its LEF
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Read the functional constraints as they stand after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Measure the tree itself. The constraints' 5% derates would move every
# arrival by the same share and add their early-late difference to the skew.
unset_timing_derate

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Walk the clock net from its port through buffers, inverters and clock gates,
# and sort every load into register and macro clock pins
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "the layout has no connected clk port"
}
set pending [list [list [$clock_port getNet] 0]]
set visited {}
set sinks {}
set gates 0
set tree_cells 0
set unknown {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend sinks [list macro [$inst getName]/$pin $depth]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      incr gates
      lappend pending [list [[$inst findITerm GCLK] getNet] $depth]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name] && $pin eq "A"} {
      incr tree_cells
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {$pin eq "CLK" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")} {
      lappend sinks [list register [$inst getName]/$pin $depth]
    } else {
      lappend unknown "[$inst getName]/$pin ($master_name)"
    }
  }
}
puts "clock tree: [llength $sinks] clock pins, $tree_cells buffers and inverters, $gates clock gates"

# Fail on an unbuilt tree: every clock pin must sit behind at least one buffer
set failures {}
if {[llength $unknown] > 0} {
  lappend failures "the clock reaches [llength $unknown] pins that are no register, macro, buffer or gate, first [lindex $unknown 0]"
}
set bare 0
foreach sink $sinks {
  if {[lindex $sink 2] == 0} {
    incr bare
  }
}
if {[llength $sinks] == 0} {
  lappend failures "the clock reaches no register or macro"
} elseif {$bare > 0} {
  lappend failures "$bare of [llength $sinks] clock pins have no tree buffer in front of them, so no clock tree is built"
}

# Take the rising arrival at every clock pin
set arrivals {register {} macro {}}
set missing 0
foreach sink $sinks {
  lassign $sink kind name depth
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0} {
    incr missing
    continue
  }
  dict lappend arrivals $kind $arrival
}
if {$missing > 0} {
  lappend failures "$missing clock pins have no propagated arrival"
}

# Give the arrival of named registers, such as flip-flops that a change hung
# on existing leaves; each pattern in CLOCK_NAMED must match a clock pin
if {[info exists ::env(CLOCK_NAMED)]} {
  foreach pattern $::env(CLOCK_NAMED) {
    set matched 0
    foreach sink $sinks {
      lassign $sink kind name depth
      if {[string match $pattern $name]} {
        incr matched
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set driver [[[$inst findITerm CLK] getNet] getName]
        puts [format "clock tree: %s %s arrival %.1f ps at depth %d on %s" $corner $name $arrival $depth $driver]
      }
    }
    if {$matched == 0} {
      lappend failures "no clock pin matches $pattern"
    }
  }
}

# Write one row for registers, macros and both, in ps
proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

set rows [open $rows_file.partial w]
foreach kind {register macro all} {
  if {$kind eq "all"} {
    set values [concat [dict get $arrivals register] [dict get $arrivals macro]]
  } else {
    set values [dict get $arrivals $kind]
  }
  if {[llength $values] == 0} {
    lappend failures "no $kind clock pin has an arrival"
    continue
  }
  lassign [statistics $values] count low mean high skew
  set row [format "%-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $kind $count $low $mean $high $skew]
  puts "clock tree: $row"
  puts $rows $row
}
close $rows

# Show the timer's own skew between launching and capturing registers
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $failures] > 0} {
  file delete $rows_file.partial
  foreach failure $failures {
    puts "clock tree: FAIL, $failure"
  }
  error "clock tree: [llength $failures] checks failed at the $corner corner"
}
file rename -force $rows_file.partial $rows_file
puts "clock tree: PASS at the $corner corner"
