# ECO stage helpers

source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. tools eco.tcl]
set base_db $::env(ECO_BASE_DB)

# Cells that the change may add, from the change order, counted over the
# patch and every repair pass; setup buffering leaves a reserve for the hold,
# slew and load repairs that follow it
set added_cell_limit 150
set added_cell_reserve 10

# Read each mode's constraints as the flow does, but pass over the timer's
# note on the nets that the change has not routed yet (STA-3192), which the
# lazy reading of parasitics prints while the constraints are read
proc read_constraints {file} {
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  set checked [lsearch -all -inline -not -regexp [split $messages "\n"] {STA-3192}]
  if {[regexp {WARNING STA|ERROR} [join $checked "\n"]]} {
    error "$file does not apply cleanly"
  }
}

# Each stage lists the nets whose pins it changed, for the incremental route
proc write_touched_nets {stage names} {
  global layout_dir
  set handle [open $layout_dir/$stage.nets w]
  foreach name [lsort -unique $names] {
    puts $handle $name
  }
  close $handle
  puts "[llength [lsort -unique $names]] nets touched in $stage"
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

# Cells that the change added, by the generated patch
proc new_cells {} {
  global layout_dir eco_cells
  if {![info exists eco_cells]} {
    source $layout_dir/patch.tcl
  }
  set block [ord::get_db_block]
  set cells {}
  foreach entry $eco_cells {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      error "new cell [lindex $entry 0] is missing"
    }
    lappend cells $inst
  }
  return $cells
}

# Put the cells that stand inside a placement fence into that fence, so that
# legalizing does not push them out of the bank control's region
proc join_fences {cells} {
  set joined 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      foreach inst $cells {
        lassign [center $inst] x y
        if {[$inst getRegion] eq "NULL" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $region addInst $inst
          incr joined
        }
      }
    }
  }
  puts "eco: $joined cells joined a placement fence"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup and hold slack of the paths through the new cells, and the
# design's own, in ps
proc changed_path_figures {cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set figures [dict create]
  foreach {key delay} {setup max hold min} {
    set worst 1e9
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set figures changed_${key}_ps [format %.1f $worst]
  }
  dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
  dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
  dict set figures slew_pins [sta::max_slew_violation_count]
  dict set figures cap_pins [sta::max_capacitance_violation_count]
  return $figures
}

proc report_figures {name figures} {
  dict for {key value} $figures {
    puts "figure ${name}_$key $value"
  }
}
