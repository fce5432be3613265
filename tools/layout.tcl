# Layout tool options beyond OpenROAD's

# Bound the clock tree's skew, which laypnr's tree builder would otherwise spend on timing
set clock_tree_options [list -max_skew $clock_max_skew]

# Time each input of a gate on its own, as sign-off's timer does. laypnr
# otherwise adds a delay where several inputs of a gate carry one signal, up
# to 9 ps at SS on an OA332x1.
proc time_inputs_alone {} {
  set_joint_inputs 0
}

# Keep the routed cells where they stand during repair after routing, and
# copy no registers, so that only new and resized cells need a place
set post_repair_options [list -skip_cell_moves -skip_placing_again -copy_registers off]

# Give a net a length limit, which global routing meets first and gives up
# last
proc limit_net_length {net length} {
  set_net_routing -max_length $length $net
}

# Open a trial, which close_trial keeps or takes back with its routes
proc open_trial {} {
  begin_trial
}

proc close_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Repair on the routed wires in rounds that route, extract and time again,
# and take back a round that loses
proc repair_on_routes {rounds setup_margin hold_margin rules drc_report} {
  set_extraction_rules_file $rules
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}
