# Spare cells joined to the logic on the routed base

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_libraries
read_db $base_db
puts "stage input $base_db"
set block [ord::get_db_block]
source $layout_dir/change.tcl

# Start the record of touched nets afresh
file delete {*}[glob -nocomplain $layout_dir/*.nets]

# Check that the chosen spares are free and that no cell is added
set cells_before [llength [$block getInsts]]
foreach name $metal_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
      error "spare $name already drives [$net getName]"
    }
  }
}

# Lift the hold on the spares and their tie nets for the edit, and put it
# back after, so that no later repair sizes them
set held_nets {}
foreach name $metal_spares {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Create the new nets, then move each listed pin onto its net
foreach name $metal_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $block $name
}
set touched {}
foreach connection $metal_connections {
  lassign $connection inst_name pin net_name
  lappend touched {*}[reconnect $inst_name $pin $net_name]
}
puts "metal edit: [llength $metal_spares] spares used, [llength $metal_new_nets] nets created, [llength $metal_connections] pins moved"

foreach name $metal_spares {
  set inst [find_inst $name]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

if {[llength [$block getInsts]] != $cells_before} {
  error "the edit changed the number of cells"
}
write_touched_nets 1_edit $touched
save_stage 1_edit
