# Stage helpers

source [file join [file dirname [info script]] settings.tcl]

proc read_layouts {} {
  global tech_lef cell_lefs macro_masters platform_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc read_libraries {} {
  global macro_masters platform_dir slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

proc set_timing_setup {} {
  global sdc_file platform_dir signal_layers clock_layers dont_use_cells

  # Stop on any constraint that matches nothing
  with_output_to_variable messages {
    read_sdc $sdc_file
  }
  puts -nonewline $messages
  if {[regexp {WARNING STA|ERROR} $messages]} {
    error "the constraints do not apply cleanly"
  }
  source $platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

proc open_stage {name} {
  global layout_dir thread_count
  set_thread_count $thread_count
  read_libraries
  read_db $layout_dir/$name.odb
  set_timing_setup
  puts "stage input $layout_dir/$name.odb"
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  puts "stage output $layout_dir/$name.odb"
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_twin {master_name} {
  global scan_flops
  foreach {flop twin} $scan_flops {
    if {[regexp "^${flop}_(ASAP7_75t_.*)\$" $master_name -> suffix]} {
      return ${twin}_$suffix
    }
  }
  return ""
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
