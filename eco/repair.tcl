# Repair of the changed nets on their routed wires

source [file join [file dirname [info script]] common.tcl]
open_scenes 4_route 1
set block [ord::get_db_block]
set started [clock seconds]
set added [new_cells]
open_repair_settings

# Let the repair of the changed paths swap cells to SLVT, which the base's
# repair leaves out to save leakage. The change cannot rebuild the base's
# logic around the new grants, and the specification allows SLVT in up to 32%
# of the cells, of which the base uses none.
set eco_dont_use [lsearch -all -inline -not -exact $dont_use_cells {*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $eco_dont_use
puts "eco repair: SLVT cells open to the repair, barred cells: $eco_dont_use"

# Leave repair only the new cells and the nets that the change touched.
# Every other cell and net is held, so that the base's timing stays as it was.
array set free {}
foreach name [touched_nets] {
  set free($name) 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set free([[$iterm getNet] getName]) 1
    }
  }
}

# Nets that now carry a changed function are free too, with their drivers,
# because the paths through the new logic run on over them. So are the
# drivers of the nets that the edit gave new loads, but not those of the
# clock and scan nets, which belong to the frozen tree and chains.
source $layout_dir/patch.tcl
set free_cells $added
array set free_driver {}
set handle [open $layout_dir/1_edit.nets]
set edited_nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name [concat $eco_changed_nets $edited_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set free($name) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![info exists free_driver([$inst getName])]} {
      set free_driver([$inst getName]) 1
      lappend free_cells $inst
    }
  }
}

proc hold_base {free_cells} {
  array set open {}
  foreach inst $free_cells {
    set open([$inst getName]) 1
  }
  set cells 0
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists open([$inst getName])] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![info exists ::free([$net getName])]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  return [list $cells $nets]
}

# Release the hold before each save, so that later stages see no flags
proc release_base {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

lassign [hold_base $free_cells] held_cells held_nets

# Count the cells that the change has added so far, by the patch and by every
# repair pass, for the budget
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
proc added_cells {} {
  global start_names added
  set count [llength $added]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      incr count
    }
  }
  return $count
}
puts "eco repair: [llength $free_cells] cells and [array size free] nets free, $held_cells cells and $held_nets nets held"

# Each cell's master and place, and each net's pins
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Time on extracted wires, as sign-off does
extract_routes $layout_dir/repair.spef
read_constraints_again
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Count the slew and load misses on the free nets alone, since the base's
# own misses are not this stage's to mend
proc free_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set nets [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {[llength $nets] && [info exists ::free([get_full_name $nets])]} {
      incr count
    }
  }
  return $count
}

# Free the base cells on the late paths through the change for sizing too.
# Some paths from the new grants run on through nets whose function did not
# change, whose drivers the repair would otherwise hold (run set-aside).
# Registers, clock gates and clock buffers stay held.
proc free_late_cells {} {
  global free_driver free_cells
  set block [ord::get_db_block]
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {$inst_name eq "" || [info exists free_driver($inst_name)]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
          || [string match ICG* [[$inst getMaster] getName]] || [string match clk* $inst_name]} {
        continue
      }
      set free_driver($inst_name) 1
      lappend free_cells $inst
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set ::free([$net getName]) 1
          $net setDoNotTouch 0
        }
      }
      incr count
    }
  }
  return $count
}

set before [changed_path_figures $added]
dict set before free_violations [free_violations]
report_figures before $before
set figures $before

for {set round 1} {$round <= $post_rounds} {incr round} {
  if {[dict get $figures changed_setup_ps] >= $post_setup_margin && [dict get $figures changed_hold_ps] >= $post_hold_margin
      && [dict get $figures free_violations] == 0} {
    break
  }
  puts "eco repair round $round"
  set places [cell_places]
  set pins [net_pins]

  # Repair slew, load, setup and hold on the free cells and nets
  if {[dict get $figures changed_setup_ps] < 0} {
    puts "eco repair: [free_late_cells] base cells on late paths freed for sizing"
  }
  global_route -start_incremental
  repair_within [expr {$added_cell_limit - [added_cells]}] added_cells "slew and load repair" \
    repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
  if {[dict get $figures changed_setup_ps] < $post_setup_margin} {
    repair_timing -setup -setup_margin $post_setup_margin {*}$eco_setup_options
    set budget [expr {$added_cell_limit - $added_cell_reserve - [added_cells]}]
    if {$budget > 0} {
      set buffers [repair_setup_within $post_setup_margin $budget added_cells]
      puts "eco repair: $buffers cells added by buffering, [added_cells] added in all"
    }
  }
  if {[dict get $figures changed_hold_ps] < $post_hold_margin} {
    repair_within [expr {$added_cell_limit - [added_cells]}] added_cells "hold repair" \
      repair_timing -hold -hold_margin $post_hold_margin {*}$post_repair_options
  }
  repair_within [expr {$added_cell_limit - [added_cells]}] added_cells "setup sizing" \
    repair_timing -setup -setup_margin 0 {*}$eco_setup_options

  # Place new and resized cells, with every other cell held where it is
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set unheld {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unheld $inst
    }
  }
  join_fences $unheld
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Route again every net whose pins changed or moved
  array unset moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      set moved($name) 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name]}]
    if {!$touched} {
      set names {}
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend names "$inst_name/[[$iterm getMTerm] getName]"
        if {[info exists moved($inst_name)]} {
          set touched 1
        }
      }
      if {[lsort $names] ne [dict get $pins $name]} {
        set touched 1
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  puts "eco repair: [array size moved] cells new, resized or moved, [llength $changed] nets routed again"
  global_route -end_incremental
  write_touched_nets 5_repair_$round $changed

  block_pin_columns
  detailed_route -output_drc $layout_dir/repair_drc.rpt -verbose 1
  clear_pin_columns
  set antennas [check_antennas -report_file $layout_dir/antenna_repair.rpt]
  puts "eco repair: $antennas antenna violations after round $round"

  # Save before extraction, which drops the router's patches
  release_base
  save_stage 5_repair
  hold_base $free_cells
  extract_routes $layout_dir/repair.spef
  read_constraints_again
  report_scenes
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures [changed_path_figures $added]
  dict set figures free_violations [free_violations]
  report_figures round_$round $figures
}

release_base
if {$round == 1} {
  save_stage 5_repair
}
# Every cell that the change added, by the patch and by each repair pass,
# counts against the change order's limit
puts "figure eco_cells_added [added_cells]"
if {[added_cells] > $added_cell_limit} {
  error "eco repair: [added_cells] cells added against at most $added_cell_limit"
}
report_figures before $before
report_figures after $figures
puts "figure eco_repair_seconds [expr {[clock seconds] - $started}]"
