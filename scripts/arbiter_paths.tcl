# Arbitration path report

# Open the stage named by STAGE in both modes, with its parasitics
source [file join [file dirname [info script]] .. flow scenes.tcl]
set stage $::env(STAGE)
set tree_built [expr {[regexp {^([0-9]+)_} $stage -> number] && $number >= 10}]
open_scenes $stage $tree_built
if {!$tree_built} {
  estimate_parasitics -placement
}
if {[info exists ::env(SPEF)]} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    read_spef -corner $scene $::env(SPEF)
  }
  puts "parasitics from $::env(SPEF)"
}

# Print the worst setup slack of one group of pins at the slow corner
proc group_slack {label pins} {
  if {[llength $pins] == 0} {
    error "no pins for $label"
  }
  set worst 1e9
  set ends 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr ends
    set worst [expr {min($worst, $slack)}]
  }
  if {$ends == 0} {
    error "no timed pins for $label"
  }
  puts [format "path %-28s pins %5d worst setup %8.1f ps" $label $ends $worst]
}

# Collect the staging macros' inputs by kind
set block [ord::get_db_block]
array set macro_pins {address {} enable {} write {} data {}}
foreach inst [$block getInsts] {
  if {![string match "u_staging.gen_bank*" [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin [get_pins "[$inst getName]/$name"]
    switch -glob $name {
      addr_in* { lappend macro_pins(address) $pin }
      ce_in    { lappend macro_pins(enable) $pin }
      we_in    { lappend macro_pins(write) $pin }
      wd_in*   { lappend macro_pins(data) $pin }
    }
  }
}

# Collect the arbiters' outputs and the registers that the grants load
set grant_pins {}
foreach inst [$block getInsts] {
  if {[string match "u_staging.u_arb*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend grant_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
proc register_inputs {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend pins [get_pins "[$inst getName]/D"]
        }
      }
    }
  }
  return $pins
}

# Report each group at SS in the functional mode
set_mode func
puts "stage $stage"
group_slack "arbiter outputs" $grant_pins
group_slack "staging address" $macro_pins(address)
group_slack "staging enable" $macro_pins(enable)
group_slack "staging write enable" $macro_pins(write)
group_slack "staging write data" $macro_pins(data)
group_slack "save and read pointers" [concat [register_inputs "u_staging.save_ptr*"] [register_inputs "u_staging.rd_ptr*"]]
group_slack "window count" [concat [register_inputs "u_staging.window_*"] [register_inputs "u_staging.read_limit_q*"]]
group_slack "F4 to F6 valid" [register_inputs "u_staging.valid*"]
set near_pins [register_inputs "u_staging.near*"]
if {[llength $near_pins] > 0} {
  group_slack "near flags" $near_pins
} else {
  puts "path near flags                   none in this netlist"
}
report_worst_slack -max -digits 1
report_checks -path_delay max -through $grant_pins -group_path_count 3 -format end -digits 1
