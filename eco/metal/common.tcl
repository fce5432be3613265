# Metal-only stage helpers

source [file join [file dirname [info script]] .. .. flow scenes.tcl]
set base_db $::env(METAL_BASE_DB)

# Read each mode's constraints as the flow does, but pass over the timer's
# notes on the changed nets, which have no wires until they are routed again
proc read_constraints {file} {
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  set checked [lsearch -all -inline -not -regexp [split $messages "\n"] {STA-3192|STA-3366}]
  if {[regexp {WARNING STA|ERROR} [join $checked "\n"]]} {
    error "$file does not apply cleanly"
  }
}

# Each stage lists the nets whose pins it changed
proc write_touched_nets {stage names} {
  global layout_dir
  set handle [open $layout_dir/$stage.nets w]
  foreach name [lsort -unique $names] {
    puts $handle $name
  }
  close $handle
  puts "metal: [llength [lsort -unique $names]] nets touched in $stage"
}

proc touched_nets {} {
  global layout_dir
  set names {}
  foreach file [lsort [glob -nocomplain $layout_dir/*.nets]] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $handle
  }
  return [lsort -unique $names]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

# Move one pin onto a net, and note both nets as touched
proc reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set touched {}
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [find_net $net_name]
  $iterm connect $net
  lappend touched $net_name
  return $touched
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Highest metal layer of a net's wires, M1 as 1
proc top_layer {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[regexp {^M(\d+)$} $layer -> number]} {
        set top [expr {max($top, $number)}]
      }
    }
  }
  return $top
}

# Nets whose wires stay at or below this metal leave the layers above alone
# when they are routed again, so the stages prefer them
set metal_low_layer 3

# The new flip-flops take a clock leaf within reach whose arrival lies
# within the tolerance of the mean over their peer registers, in um and ps
set metal_clock_peers {u_seq.stat_*}
set metal_clock_reach 30.0
set metal_clock_tolerance 10.0
