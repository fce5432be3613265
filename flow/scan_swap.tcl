# Scan flip-flop swap

source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flop by its scan twin under the same name. The masters differ in
# their pin count, which dbInst swapMaster refuses, so the instance is rebuilt.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude $name]} {
    lappend excluded $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $excluded] left as they are"
foreach name $excluded {
  puts "  not scanned: $name"
}

# Give the clock gates that the settings name the same gate in a faster
# threshold voltage, before the tree is built around them (the 1.05 GHz
# grade names none)
set faster 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> gate]} {
    continue
  }
  foreach pattern $fast_clock_gates {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_$fast_clock_gate_vt]
      incr faster
      break
    }
  }
}
if {[llength $fast_clock_gates] > 0 && $faster == 0} {
  error "no clock gate matches fast_clock_gates"
}
puts "clock gates made faster: $faster"

save_stage 2_scan_swap
