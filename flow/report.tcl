# Placed design report

source [file join [file dirname [info script]] load.tcl]
open_stage 8_repair
set block [ord::get_db_block]
estimate_parasitics -placement

# Stop on unconstrained endpoints, unjoined supply pins and illegal macros.
# The spare flops' clocks are tied low until a change uses them, so their
# clock pins alone may stand unclocked.
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set findings {}
set spare_clocks 0
foreach line [split $unconstrained "\n"] {
  set line [string trim $line]
  if {[string match "$spare_pattern/CLK" $line]} {
    incr spare_clocks
  } elseif {$line ne "" && ![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
    lappend findings $line
  }
}
puts "$spare_clocks spare flop clocks tied low"
if {[llength $findings] > 0} {
  puts $unconstrained
  error "some endpoints are unconstrained or unclocked"
}
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unjoined
    }
  }
}
if {$unjoined > 0} {
  error "$unjoined supply pins are not joined to the grid"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    error "macro [$inst getName] is turned, loose or outside the core"
  }
}

# Report setup at the slow corner, then the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells, flavors and the area they take
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$inst findITerm SI] ne "NULL"} {
    incr flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Judge congestion by a trial global route
set routable [check_routability -allow_congestion -report_file $layout_dir/congestion.rpt]

# Estimate the static drop of each rail from the chip's bumps
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size -bump_interval 2
foreach net {VDD VSS} {
  with_output_to_variable grid_report {
    analyze_power_grid -net $net -source_type BUMPS
  }
  puts $grid_report
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)\s*%} $grid_report -> drop($net)]} {
    error "no drop figure for $net"
  }
}

# Write the figures for the run table
set figures [open $layout_dir/placed_figures.txt w]
foreach {name value} [list \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    cells $cells scan_flops $flops \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    routable $routable ir_drop_vdd_pct $drop(VDD) ir_drop_vss_pct $drop(VSS)] {
  puts $figures "$name $value"
  puts "figure $name $value"
}
close $figures
