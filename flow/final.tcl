# Filler, final views and the routed report

source [file join [file dirname [info script]] scenes.tcl]
open_scenes 13_post_route 1
set block [ord::get_db_block]

# Fill every gap in the rows, keeping the taps, and join the fill to the supplies
filler_placement $filler_masters
global_connect
check_placement

# Write the database, DEF and netlist
save_stage 14_final
write_def $layout_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $layout_dir/final.v

# Time on extracted parasitics. Router shorts, if any are left, are counted
# by the route report and sign-off, so they only warn here.
extract_routes $layout_dir/final.spef
read_constraints_again
report_scenes
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells and write the figures for the run table
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $filler_masters} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set figures [open $layout_dir/final_figures.txt w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    cells $cells cell_area_um2 [format %.1f $cell_area]] {
  puts $figures "$name $value"
  puts "figure $name $value"
}
close $figures
