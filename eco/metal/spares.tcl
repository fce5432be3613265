# Free spare cells of the routed base

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_db $base_db
puts "stage input $base_db"
set block [ord::get_db_block]

# A spare is free while every input sits on a tie net of its cluster and no
# output drives anything
set handle [open $layout_dir/spares.tsv w]
puts $handle "# name master cluster x_um y_um free tie_net_top_layer"
set counts [dict create]
set tie_tops [dict create]
set free_counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name] || ![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set free 1
  set tie_top 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![string match "spare_${cluster}_*" [$net getName]]} {
      set free 0
    } else {
      if {![dict exists $tie_tops [$net getName]]} {
        dict set tie_tops [$net getName] [top_layer $net]
      }
      set tie_top [dict get $tie_tops [$net getName]]
    }
  }
  lassign [center $inst] x y
  puts $handle [format "%s %s %s %.3f %.3f %d %d" $name $master $cluster [um $x] [um $y] $free $tie_top]
  dict incr counts $master
  if {$free} {
    dict incr free_counts $master
  }
}
close $handle
dict for {master count} $counts {
  puts [format "metal spares: %-22s %4d, %4d free" $master $count [expr {[dict exists $free_counts $master] ? [dict get $free_counts $master] : 0}]]
}
set low 0
dict for {net top} $tie_tops {
  if {$top <= $metal_low_layer} {
    incr low
  }
}
puts "metal spares: $low of [dict size $tie_tops] tie nets keep to M$metal_low_layer and below"
if {[dict size $counts] == 0} {
  error "the base holds no spare cells ($spare_pattern)"
}
