# Filler, final views and the routed report of the ECO layout

source [file join [file dirname [info script]] common.tcl]
open_scenes 5_repair 1
set block [ord::get_db_block]

# Fill the rows again and join the fill to the supplies
filler_placement $filler_masters
global_connect
check_placement

# Write the database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $layout_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $layout_dir/final.v

# Time on extracted parasitics
extract_routes $layout_dir/final.spef
read_constraints_again
report_scenes
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Figures of the changed paths and the whole layout
set figures [changed_path_figures [new_cells]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [$master getName] ni $filler_masters} {
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
set handle [open $layout_dir/final_figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "figure $key $value"
}
close $handle
