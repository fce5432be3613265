# Global placement

source [file join [file dirname [info script]] load.tcl]
open_stage 5_pins

# Place for timing and routability, before the scan chains exist
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare cell clusters at their places, for legalizing with the rest
source [file join [file dirname [info script]] spares.tcl]

save_stage 6_place
