# Routed wire extraction

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set_thread_count $thread_count

# Read the routed design
read_layouts
read_def $::env(EXTRACT_DEF)
puts "extraction input $::env(EXTRACT_DEF)"

# Give the cut layers the kit's via resistance, which the technology LEF lacks
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction output $::env(EXTRACT_SPEF)"
