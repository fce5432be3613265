# Helpers for the stages after placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] .. tools layout.tcl]
set flow_dir [file normalize [file dirname [info script]]]

# Stop on any constraint that matches nothing
proc read_constraints {file} {
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  if {[regexp {WARNING STA|ERROR} $messages]} {
    error "$file does not apply cleanly"
  }
}

proc set_parasitics_setup {} {
  global platform_dir signal_layers clock_layers dont_use_cells
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# Open a stage in both modes at the slow and fast corners. The functional
# scenes come from the corners, and the shift scenes are added to them.
proc open_scenes {name {tree_built 0}} {
  global layout_dir thread_count slow_libs fast_libs macro_masters platform_dir mode_constraints
  set_thread_count $thread_count
  set macro_libs [lmap macro $macro_masters {file join $platform_dir lib NLDM $macro.lib}]
  define_corners func_ss func_ff
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner func_ss $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner func_ff $lib
  }
  read_db $layout_dir/$name.odb
  puts "stage input $layout_dir/$name.odb"
  set_parasitics_setup
  set ::clock_tree_built $tree_built
  if {$tree_built} {
    estimate_parasitics -placement
  }
  set_mode func
  set_mode shift
  define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
  define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
  foreach {mode file} $mode_constraints {
    set_mode $mode
    read_constraints $file
  }
  set_mode func
}

# Read each mode's constraints again, so that the ports follow the tree's mean arrival
proc read_constraints_again {} {
  global mode_constraints
  set ::clock_tree_built 1
  foreach {mode file} $mode_constraints {
    set_mode $mode
    read_constraints $file
  }
  set_mode func
}

# Extract the routed wires as sign-off does and time every scene on them.
# The design goes to the extractor as DEF, since it can't read this database.
proc extract_to_spef {spef_file} {
  global flow_dir extractor thread_count
  set def_file $spef_file.def
  set log_file [file rootname $spef_file]_extract.log
  write_def $def_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  file delete -force $spef_file
  set started [clock seconds]
  if {[catch {exec $extractor -no_init -no_splash -threads $thread_count -exit $flow_dir/extract.tcl >& $log_file}]
      || ![file exists $spef_file]} {
    puts [exec tail -20 $log_file]
    error "extraction failed, see $log_file"
  }
  file delete $def_file
  puts "extracted $spef_file in [expr {[clock seconds] - $started}] s"
}

proc extract_routes {spef_file} {
  extract_to_spef $spef_file
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $spef_file
  }
  time_inputs_alone
}

# Keep vias off the macros' pin columns while routing, since a via dropped
# onto a pin from M3 or M5 lands on the macro's M4 supply rail beside it
proc block_pin_columns {} {
  global pin_column_layers pin_column_margin
  set block [ord::get_db_block]
  set columns 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach layer $pin_column_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {$x0 - [dbu $pin_column_margin]}] $y0 [expr {$x1 + [dbu $pin_column_margin]}] $y1
    }
    incr columns
  }
  puts "$columns macro pin columns kept clear on $pin_column_layers"
}

proc clear_pin_columns {} {
  global pin_column_layers
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $pin_column_layers} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "$removed pin column obstructions removed"
}

# Print setup and hold of every scene
proc report_scenes {} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $scene -format end -group_path_count 3
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
