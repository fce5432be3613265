# Layout tool options of the ECO's repair

# Size cells on the changed paths but add none there, so that the change
# stays within its cell budget. Hold repair keeps the post-route options.
set eco_setup_options [list -sequence size,vt_swap -skip_pin_swap -skip_cell_moves -skip_placing_again -copy_registers off]

# Let setup repair buffer the changed paths where sizing fell short, and take
# the whole pass back if it adds more cells than the budget has left
set eco_buffer_options [list -sequence size,buffer,vt_swap -skip_pin_swap -skip_cell_moves -skip_placing_again -copy_registers off]

proc repair_setup_within {margin budget count_added} {
  set before [$count_added]
  begin_trial
  repair_timing -setup -setup_margin $margin {*}$::eco_buffer_options
  set added [expr {[$count_added] - $before}]
  if {$added > $budget} {
    end_trial -undo
    puts "eco repair: buffering taken back, it added $added cells against $budget left"
    return 0
  }
  end_trial -keep
  return $added
}

# Price area low in the repair of the changed paths, and let setup repair go
# on to the ends within reach when the worst cannot meet. The near flags'
# paths are beyond what sizing can mend, and the repair otherwise stopped on
# them after one round with every other changed path still short.
proc open_repair_settings {} {
  set_opt_config -area_per_period 30 -close_reachable 1
}

# Run any other repair as a trial too, and take it back whole if it adds more
# cells than the budget has left, so that every cell that the change adds
# counts against the change order's limit
proc repair_within {budget count_added what args} {
  set before [$count_added]
  begin_trial
  {*}$args
  set added [expr {[$count_added] - $before}]
  if {$added > $budget} {
    end_trial -undo
    puts "eco repair: $what taken back, it added $added cells against $budget left"
    return 0
  }
  end_trial -keep
  puts "eco repair: $what added $added cells, [$count_added] added in all"
  return $added
}
