# Patched DEF with the wires of the changed nets removed

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_db $layout_dir/$::env(METAL_STAGE_INPUT).odb
set block [ord::get_db_block]

# Remove the wires of every net whose pins changed, and list those that
# have two pins or more for the router
set routed {}
set single {}
foreach name [touched_nets] {
  set net [find_net $name]
  if {[$net getSigType] in {POWER GROUND}} {
    error "the change touched supply net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend routed $name
  } else {
    lappend single $name
  }
}
set handle [open $layout_dir/route.nets.txt w]
puts $handle [join $routed "\n"]
close $handle
puts "metal unroute: [llength $routed] nets to route, [llength $single] left with one pin: $single"
write_def $layout_dir/patched.def
