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
