# Picture of the ECO: its new cells and the nets on them, around the middle
# channel, with every other cell and wire left out. The database is only
# read, never written.

source [file join [file dirname [info script]] .. flow load.tcl]
set def_file $::env(PICTURE_DEF)
set picture $::env(PICTURE)
set patterns $::env(PICTURE_CELLS)
set area $::env(PICTURE_AREA)
read_layouts
read_def $def_file
set block [ord::get_db_block]

set cells 0
set keep_nets {}
foreach inst [$block getInsts] {
  set keep 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set keep_nets [$net getName] 1
    }
  }
}
if {$cells == 0} {
  error "no cell matches $patterns"
}
foreach net [$block getNets] {
  if {![dict exists $keep_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set keep 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution 0.2 -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture of $cells cells and [dict size $keep_nets] nets written to $picture"
