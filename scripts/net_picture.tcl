# Picture of chosen nets

source [file join [file dirname [info script]] .. flow load.tcl]
set def_file $::env(PICTURE_DEF)
set picture $::env(PICTURE)
set keep_nets $::env(PICTURE_NETS)
set keep_cells [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : ""}]
set area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : ""}]
read_layouts
read_def $def_file
set block [ord::get_db_block]

# Drop every other net's wires and every cell but the chosen ones. The
# database is only read, never written.
set drawn 0
foreach net [$block getNets] {
  if {[$net getName] in $keep_nets} {
    incr drawn
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$drawn != [llength $keep_nets]} {
  error "found $drawn of the [llength $keep_nets] nets named"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set keep 0
  foreach pattern $keep_cells {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
  }
}

# Draw at 0.25 um a pixel without the power grid
set options [list -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$area ne ""} {
  lappend options -area $area
}
save_image {*}$options $picture
puts "picture of $drawn nets written to $picture"
