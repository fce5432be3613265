# Slack of the changed paths

# The data pins that the change drives: registers of the base and new flops
proc changed_endpoints {} {
  global metal_connections
  set pins {}
  foreach connection $metal_connections {
    lassign $connection cell pin net
    if {$pin eq "D"} {
      lappend pins $cell/D
    }
  }
  return [lsort -unique $pins]
}

proc worst_slack_of {delay arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Worst setup and hold through the spares and into the endpoints, in ps
proc changed_figures {spares endpoints} {
  set figures [dict create]
  set through {}
  foreach name $spares {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend through [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  set ends {}
  foreach pin $endpoints {
    set found [get_pins -quiet $pin]
    if {[llength $found]} {
      lappend ends $found
    }
  }
  foreach {key delay} {setup max hold min} {
    if {[llength $through]} {
      dict set figures spares_${key}_ps [worst_slack_of $delay [list -through $through]]
    }
    if {[llength $ends]} {
      dict set figures endpoints_${key}_ps [worst_slack_of $delay [list -to $ends]]
    }
  }
  return $figures
}
