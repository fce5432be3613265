# Metal-only stage helpers

source [file join [file dirname [info script]] .. .. flow scenes.tcl]
set base_db $::env(METAL_BASE_DB)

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
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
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
