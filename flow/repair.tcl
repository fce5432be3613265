# Electrical and timing repair, legal placement

source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan_stitch

# Buffer long and heavy nets. The functional constraints hold scan_en at 0,
# so its tree is only built with the held ports included.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup at the slow corner on legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Join the new cells to the supplies
global_connect
check_placement

save_stage 8_repair
write_def $layout_dir/placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/placed.v
