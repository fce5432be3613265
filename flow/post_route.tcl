# Timing repair on the routed wires

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 12_route 1
set block [ord::get_db_block]
set started [clock seconds]

proc timing_figures {} {
  global filler_masters
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [$master getName] ni $filler_masters} {
      incr cells
    }
  }
  return [dict create \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    hold_ends [sta::endpoint_violation_count min] \
    slew_pins [sta::max_slew_violation_count] \
    cap_pins [sta::max_capacitance_violation_count] \
    cells $cells]
}

proc report_figures {name figures} {
  dict for {key value} $figures {
    puts "figure ${name}_$key $value"
  }
}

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
extract_routes $layout_dir/post_route.spef
read_constraints_again
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [timing_figures]
report_figures before $before
set figures $before

# A grade may hand the repair to the router's own repair of routed timing,
# which routes, extracts and times each round and takes back a round that
# loses. The loop below then runs no round. The macros' pin columns stay
# blocked while it routes.
if {$post_route_repair eq "routed"} {
  block_pin_columns
  repair_on_routes $post_rounds $post_setup_margin $post_hold_margin $extraction_rules $layout_dir/post_route_drc.rpt
  clear_pin_columns
  set antennas [check_antennas -report_file $layout_dir/antenna_post_route.rpt]
  puts "antenna violations after the routed repair: $antennas"
  extract_routes $layout_dir/post_route.spef
  read_constraints_again
  report_scenes
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures [timing_figures]
  report_figures routed_repair $figures
  set post_rounds [expr {$post_case_ports ? 1 : 0}]
} elseif {$post_route_repair ne "own"} {
  error "post_route_repair is own or routed, not $post_route_repair"
}

# A grade may repair the nets of the ports that the modes hold by case
# analysis too (test_mode, scan_en), whose slews timing leaves out and
# sign-off does not: its first round then always runs.
for {set round 1} {$round <= $post_rounds} {incr round} {
  if {!($post_case_ports && $round == 1)
      && [dict get $figures setup_wns_ps] >= $post_setup_margin && [dict get $figures hold_wns_ps] >= $post_hold_margin
      && [dict get $figures slew_pins] == 0 && [dict get $figures cap_pins] == 0} {
    break
  }
  puts "post-route round $round"
  set places [cell_places]
  set pins [net_pins]

  # Repair slew and load
  global_route -start_incremental
  if {$post_case_ports} {
    # Lift the case analysis, under which the held nets carry constants and
    # show no slew, and put it back once they are repaired
    foreach mode {func shift} {
      set_mode $mode
      foreach port $case_ports {
        unset_case_analysis [get_ports $port]
      }
    }
    set_mode func
    repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin -case_ports
    read_constraints_again
  } else {
    repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
  }

  # Split the nets that still break a slew limit with a buffer at the middle
  # of their routes. Repair sees the short path between their pins, but the
  # routes of some go round the staging macros at three times that length.
  with_output_to_variable violators {
    report_check_types -max_slew -violators
  }
  set split {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getName] in $split} {
      continue
    }
    set box [[$net getWire] getBBox]
    insert_buffer -buffer_cell $slew_buffer -net [$net getName] \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name post_split_$round -net_name post_split_$round
    lappend split [$net getName]
  }
  puts "[llength $split] long nets split"

  # Repair setup, hold, and setup where hold cost it
  if {[dict get $figures setup_wns_ps] < $post_setup_margin} {
    repair_timing -setup -setup_margin $post_setup_margin {*}$post_repair_options
  }
  if {[dict get $figures hold_wns_ps] < $post_hold_margin} {
    repair_timing -hold -hold_margin $post_hold_margin {*}$post_repair_options
  }
  repair_timing -setup -setup_margin 0 {*}$post_repair_options

  # Pad the hold ends that repair left, each with a buffer of its own
  set padded {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_full_name $pin] in $padded} {
      continue
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -buffer_name post_hold_$round -net_name post_hold_$round
    lappend padded [get_full_name $pin]
  }
  puts "[llength $padded] hold ends padded by hand"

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
  set changed 0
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
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  puts "[array size moved] cells new, resized or moved, wires of $changed nets removed"
  global_route -end_incremental

  block_pin_columns
  detailed_route -output_drc $layout_dir/post_route_drc.rpt -verbose 1
  clear_pin_columns
  set antennas [check_antennas -report_file $layout_dir/antenna_post_route.rpt]
  puts "antenna violations after round $round: $antennas"

  # Save the round and time it
  save_stage 13_post_route
  extract_routes $layout_dir/post_route.spef
  read_constraints_again
  report_scenes
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures [timing_figures]
  report_figures round_$round $figures
}

if {$round == 1} {
  save_stage 13_post_route
}
report_design_area
report_figures before $before
report_figures after $figures
puts "figure post_route_seconds [expr {[clock seconds] - $started}]"
