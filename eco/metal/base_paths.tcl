# Slack of the changed registers' paths in the base layout

source [file join [file dirname [info script]] common.tcl]
set layout_dir_metal $layout_dir
set layout_dir [file dirname $base_db]
open_scenes [file rootname [file tail $base_db]] 1
set layout_dir $layout_dir_metal
extract_routes $layout_dir/base.spef
read_constraints_again
source $layout_dir/change.tcl
source [file join [file dirname [info script]] paths.tcl]

# Spare flops sit on a tied clock in the base, so only the base's registers count
set endpoints {}
foreach pin [changed_endpoints] {
  if {![string match $spare_pattern $pin]} {
    lappend endpoints $pin
  }
}
set figures [changed_figures {} $endpoints]
dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
set handle [open $layout_dir/base_figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "figure before_$key $value"
}
close $handle
