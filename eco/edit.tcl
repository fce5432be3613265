# Arbiter change on the routed database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_libraries
read_db $base_db
puts "stage input $base_db"
set block [ord::get_db_block]
set db [ord::get_db]
source $layout_dir/patch.tcl

# Release the arbiters' input nets, which the base kept for this change
set released 0
foreach name $eco_removed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
}
puts "eco edit: $released kept nets of the arbiters released"

# Start the record of touched nets afresh
file delete {*}[glob -nocomplain $layout_dir/*.nets]

# Record every net that loses or gains a pin
array set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the routed database"
  }
  return $net
}

# Remove the old arbiter cells and the cells left without loads
foreach name [concat $eco_removed $eco_swept] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the routed database"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
puts "eco edit: [llength $eco_removed] arbiter cells and [llength $eco_swept] other cells without loads removed"

# Create the new nets and cells
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $block $name
}
set scan_enable [[$block findBTerm scan_en] getNet]
set centers [dict create {*}$eco_centers]
set starts [dict create {*}$eco_starts]
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  if {$twin ne ""} {
    [$inst findITerm SE] connect $scan_enable
  }

  # Start each cell at the middle of its arbiter's old cells, or a
  # complement inverter at the middle of the loads that it takes over
  set arbiter [lindex [split $name /] 0]
  set center [expr {[dict exists $centers $arbiter] ? [dict get $centers $arbiter] : $eco_center}]
  if {[dict exists $starts $name]} {
    set center [dict get $starts $name]
  }
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}
puts "eco edit: [llength $eco_cells] cells added"

# Move the loads that take the changed functions onto the new logic
foreach move $eco_moves {
  lassign $move cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "load cell $cell is not in the routed database"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
puts "eco edit: [llength $eco_moves] loads moved onto the new logic"

# Drop the nets that nothing is left on
set emptied 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    unset touched($name)
    incr emptied
  }
}
puts "eco edit: $emptied empty nets removed"

# Pull each new cell to the middle of the nets that it joins, a few times
# over, since new cells also pull on each other. The arbiters' old cells sat
# in the fence, but the base's repair had moved much of their function out to
# where the save request and the grants' loads are, and a start in the fence
# alone sent the save grant across the staging row and back.
set added_insts {}
foreach entry $eco_cells {
  lappend added_insts [$block findInst [lindex $entry 0]]
}

# Take along the base's repair buffers that the new cells now drive, up to
# four deep, since their trees were laid out for the old drivers
set moved_insts {}
set frontier $added_insts
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master] && [regexp {^(rebuffer|load_slew|split)} [$cell getName]]
            && $cell ni $added_insts && $cell ni $moved_insts && $cell ni $next} {
          lappend next $cell
        }
      }
    }
  }
  set moved_insts [concat $moved_insts $next]
  set frontier $next
}
foreach inst $moved_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set handle [open $layout_dir/1_edit.moved w]
foreach inst $moved_insts {
  puts $handle [$inst getName]
}
close $handle
puts "eco edit: [llength $moved_insts] repair buffers of the moved loads go with the new cells"
set added_insts [concat $added_insts $moved_insts]
for {set pass 0} {$pass < 8} {incr pass} {
  set moves {}
  foreach inst $added_insts {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $scan_enable || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      foreach other $others {
        lassign [center $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $others]}]
      set sum_y [expr {$sum_y + $net_y / [llength $others]}]
      incr nets
    }
    if {$nets > 0} {
      lappend moves $inst [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]
    }
  }
  foreach {inst x y} $moves {
    $inst setLocation $x $y
  }
}
set xs {}
foreach inst $added_insts {
  lappend xs [um [lindex [center $inst] 0]]
}
puts [format "eco edit: new cells start within x %.2f to %.2f um" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
global_connect

write_touched_nets 1_edit [array names touched]
save_stage 1_edit
