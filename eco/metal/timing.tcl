# Timing of the metal-only revision on extracted wires

source [file join [file dirname [info script]] common.tcl]
open_scenes 4_final 1
set block [ord::get_db_block]
extract_routes $layout_dir/final.spef
read_constraints_again
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slack of the changed paths: through the spares used and into the changed
# registers, as the base stage reports them before the change
source $layout_dir/change.tcl
source [file join [file dirname [info script]] paths.tcl]
set figures [changed_figures $metal_spares [changed_endpoints]]
dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
dict set figures hold_wns_ps [format %.1f [sta::worst_slack -min]]
dict set figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
dict set figures slew_pins [sta::max_slew_violation_count]
dict set figures cap_pins [sta::max_capacitance_violation_count]
set handle [open $layout_dir/final_figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "figure after_$key $value"
}
close $handle
