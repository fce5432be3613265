# Layout tool options of the ECO's repair

# Size cells on the changed paths but add none there, so that the change
# stays within its cell budget. Hold repair keeps the post-route options.
set eco_setup_options [list -sequence size,vt_swap -skip_pin_swap -skip_cell_moves -skip_placing_again -copy_registers off]
