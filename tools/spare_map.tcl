# Mapping of a small change onto the spare cells' types

# Take the change module, the netlist to write and the cell types allowed
set cells [lassign $argv source netlist]
if {$source eq "" || $netlist eq "" || ![llength $cells]} {
  error "usage: gatesyn tools/spare_map.tcl MODULE NETLIST CELL..."
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1

# Read the slow corner of the spares' library
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

# Bar every cell but the spare types, and add no port buffers or ties
set_dont_use {*_ASAP7_75t_*}
unset_dont_use $cells
set_port_buffer -none

read_rtl -top metal_change $source
synthesize -effort high -goal area
write_netlist -flat $netlist
report_cell_usage
