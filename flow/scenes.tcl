# Helpers for the stages after placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] .. tools layout.tcl]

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
