# Electrical and timing repair, legal placement

source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan_stitch

# Put a kept buffer between each input and the logic behind it. The ready
# inputs drive load enables directly, and repair after routing would
# otherwise take their buffers out again. An input whose one load is already
# a buffer keeps that buffer. The inputs that the modes hold by case analysis
# are left out.
set block [ord::get_db_block]
set buffered 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $case_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set meets_logic 0
  set is_clock 0
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set meets_logic 1
    }
    if {[$iterm isClocked]} {
      set is_clock 1
    }
  }
  if {!$meets_logic || $is_clock} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match "BUF*" [[$first getMaster] getName]]} {
    foreach iterm [[[$first findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        $first setDoNotTouch 1
        incr kept
        break
      }
    }
    continue
  }
  set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name ${name}_out]
  set_dont_touch $buffer
  incr buffered
}
puts "$buffered inputs buffered ahead of their logic, $kept buffers kept"

# Keep the bank arbiters' input nets as synthesis wrote them. The arbiter ECO
# takes the requests from these nets. Repair that wrote the logic anew across
# the arbiters' border left no net with a request's function, and the patch
# copied the requests' cones instead (run set-aside).
set arbiter_inputs [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_arbiters/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inside 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match $spare_arbiters/* [[$other getInst] getName]]} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set arbiter_inputs [$net getName] $net
    }
  }
}
dict for {name net} $arbiter_inputs {
  $net setDoNotTouch 1
}
puts "[dict size $arbiter_inputs] arbiter input nets kept"

# Buffer long and heavy nets. The functional constraints hold scan_en at 0,
# so its tree is only built with the held ports included.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup at the slow corner on legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Join the new cells to the supplies
global_connect
check_placement

save_stage 8_repair
write_def $layout_dir/placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/placed.v
