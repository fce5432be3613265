# Setup ends of a routed layout under the constraints that FUNC_SDC names,
# each with the start of its worst path, as a table for
# scripts/path_classes.py. Run on another grade's layout, this times that
# layout at this grade's clock.

source [file join [file dirname [info script]] .. flow scenes.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "14_final"}]
set table $::env(PATHS_TABLE)
set limit_ps [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 50}]

open_scenes $stage 1
extract_routes [file rootname $table].spef
read_constraints_again

# Every end at the slow corner whose worst path has less than the limit
set ends [find_timing_paths -path_delay max -scenes func_ss -group_path_count 10000000 \
  -endpoint_path_count 1 -slack_max $limit_ps]
set out [open $table w]
puts $out "# setup ends of $layout_dir/$stage.odb at func_ss under $sdc_file with slack below $limit_ps ps"
puts $out "# slack_ps\tstart\tend"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  puts $out [join [list [format %.1f [expr {[$end slack] * 1e12}]] $start [get_full_name [get_property $end endpoint]]] \t]
}
close $out
puts "grade paths: [llength $ends] ends below $limit_ps ps written to $table"
report_worst_slack -max -digits 1
