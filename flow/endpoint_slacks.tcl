# Endpoint slacks on the routed wires

source [file join [file dirname [info script]] scenes.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "14_final"}]
open_scenes $stage 1
extract_routes $layout_dir/${stage}_slacks.spef
read_constraints_again

# Write the worst slack of every end in each scene, in ps
set table $layout_dir/${stage}_slacks.tsv
set out [open $table w]
foreach {scene delay} {func_ss max func_ff min shift_ss max shift_ff min} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $out [join [list $scene $delay [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name [get_property $end endpoint]]] \t]
  }
  puts "$scene $delay: [llength $ends] ends"
}
close $out
puts "wrote $table"
