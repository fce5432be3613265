# Hand-off views of one corner

source [file join [file dirname [info script]] scenes.tcl]
set corner $::env(VIEW_CORNER)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$layout_dir/views"}]
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$layout_dir/14_final.odb"}]
file mkdir $views_dir

# Load this corner alone, since a view written with several corners loaded
# takes the slow clock-to-output into the fast one
set_thread_count $thread_count
set lib_corner [expr {$corner in {func shift} ? "SS" : [string toupper $corner]}]
set cell_libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${lib_corner}_nldm_2{11120,20122,20123}.lib*]]
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $view_db
set_parasitics_setup

# Write each mode's constraints as read, in a session of its own
if {$corner in {func shift}} {
  set ::clock_tree_built 1
  read_constraints [expr {$corner eq "func" ? $sdc_file : [dict get $mode_constraints shift]}]
  write_sdc $views_dir/${design_name}_$corner.sdc
  puts "view $views_dir/${design_name}_$corner.sdc"
  exit
}

# Extract and time the functional mode. The driving cells of the constraints
# are left out, because the view would count the clock port's driver into
# every arc and the chip's own drivers are timed at the next level.
extract_to_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef
time_inputs_alone
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
puts "view $views_dir/${design_name}_$corner.lib"

# Write the corner-free views with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef $views_dir/$design_name.lef
  write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $views_dir/$design_name.v
  puts "views $views_dir/$design_name.lef, $design_name.v"
}
