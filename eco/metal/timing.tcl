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

# Lift the case analysis before judging the changed nets. Under it the scan
# enable and test mode nets carry constants and show no slew, but sign-off
# judges them, and the new flop's scan enable is one of the changed nets.
foreach mode {func shift} {
  set_mode $mode
  foreach port $case_ports {
    unset_case_analysis [get_ports $port]
  }
}
set_mode func

# Worst slew and load of each changed net with two pins or more, over every
# scene. A net that gives no slew cannot be judged, so it fails.
set judged 0
set unjudged {}
set violations {}
set worst [dict create]
foreach name [touched_nets] {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set timed [get_nets -quiet $name]
  if {![llength $timed]} {
    lappend unjudged $name
    continue
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -verbose -net $timed
  }
  set kind ""
  set found [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      continue
    }
    if {$kind ne "" && [regexp {^Slack\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack status]} {
      dict set found $kind $status
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $pin $name]
      }
    }
  }
  if {![dict exists $found slew]} {
    lappend unjudged $name
    continue
  }
  incr judged

  # List every violating pin of a net that misses
  if {"VIOLATED" ni [dict values $found]} {
    continue
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -net $timed
  }
  set listed [llength $violations]
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit value]} {
      lappend violations [list $kind $pin $name $value $limit]
    }
  }
  if {[llength $violations] == $listed} {
    error "the violators of $name could not be read"
  }
}

# Report the changed nets' figures, then fail on a miss or on a net that
# could not be judged
set units {slew ps capacitance fF}
puts "metal electrical: $judged changed nets judged over every scene, with $case_ports free of case analysis"
foreach kind {slew capacitance} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slack pin name
    puts [format "metal electrical: worst %s slack %.1f %s at %s on %s" $kind $slack [dict get $units $kind] $pin $name]
    dict set figures changed_worst_${kind}_slack [format %.1f $slack]
  }
}
foreach violation $violations {
  lassign $violation kind pin name value limit
  puts [format "metal electrical: %s on %s has a %s of %.2f %s against a limit of %.2f %s" \
    $pin $name $kind $value [dict get $units $kind] $limit [dict get $units $kind]]
}
dict set figures changed_slew_violations [llength [lsearch -all -index 0 $violations slew]]
dict set figures changed_cap_violations [llength [lsearch -all -index 0 $violations capacitance]]

set handle [open $layout_dir/final_figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "figure after_$key $value"
}
close $handle

# Fail on a miss anywhere in the layout too. The base has none, and the new
# wires can load a neighbour that the change left alone.
set failures {}
if {[llength $unjudged]} {
  lappend failures "no slew figure for [llength $unjudged] changed nets: [lrange $unjudged 0 5]"
}
if {[llength $violations]} {
  lappend failures "[llength $violations] pins of the changed nets break a slew or capacitance limit"
}
if {[dict get $figures slew_pins] || [dict get $figures cap_pins]} {
  lappend failures "[dict get $figures slew_pins] slew and [dict get $figures cap_pins] capacitance violations in the whole layout"
}
if {[llength $failures]} {
  puts "metal electrical: FAIL, [join $failures {; }]"
  error "the metal-only layout breaks a slew or capacitance limit"
}
puts "metal electrical: PASS, no slew or capacitance violation on the changed nets or in the layout"
