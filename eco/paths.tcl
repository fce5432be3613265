# Slack of the arbiters' paths in the base layout

source [file join [file dirname [info script]] common.tcl]
set layout_dir [file dirname $base_db]
open_scenes [file rootname [file tail $base_db]] 1
set block [ord::get_db_block]

# Time on the base's own extraction
foreach scene {func_ss func_ff shift_ss shift_ff} {
  read_spef -corner $scene $layout_dir/final.spef
}
time_inputs_alone
read_constraints_again

set arbiter_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_staging.u_arb[0-3]/*} [$inst getName]]} {
    lappend arbiter_cells $inst
  }
}
puts "eco paths: [llength $arbiter_cells] arbiter cells in the base layout"
report_figures base [changed_path_figures $arbiter_cells]
