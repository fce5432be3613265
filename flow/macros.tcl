# Macro placement

source [file join [file dirname [info script]] load.tcl]
open_stage 2_scan_swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-44s %-3s %9.3f %9.3f" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

# Sort the staging macros by half and bank set
foreach inst [macros_of fakeram7_64x256] {
  set name [$inst getName]
  if {![regexp -nocase {(low|high)} $name -> half]} {
    error "staging macro $name names no half"
  }
  set staging([string tolower $half],[lindex [regexp -all -inline {\d+} $name] end]) $inst
}
set staging_order {low,0 low,1 low,2 low,3 high,3 high,2 high,1 high,0}
foreach key $staging_order {
  if {![info exists staging($key)]} {
    error "no staging macro for $key"
  }
}

# Give the staging pairs' channels what the row leaves after the middle
# channel and the east end, since their pins and hold buffers crowd most
set staging_width 0.0
foreach key $staging_order {
  set staging_width [expr {$staging_width + [snap_up [expr {[um [[$staging($key) getMaster] getWidth]] + $macro_spacing}] $placement_grid]}]
}
set staging_channel [snap_down [expr {($core_x1 - $core_x0 - $staging_width - $middle_channel - $east_end_width) / 4}] $placement_grid]
puts [format "staging channels %.3f um wide" $staging_channel]
if {$staging_channel < $staging_channel_minimum} {
  error "staging channels narrower than $staging_channel_minimum um"
}

# Place the staging row on the south edge. Each pair faces its pins into a
# shared channel, and the high half mirrors the low half about the middle
# channel so that each bank arbiter reaches its two macros equally far.
puts "staging row"
set x $core_x0
set index 0
foreach {west east} $staging_order {
  set inst $staging($west)
  place $inst $x $core_y0 MY
  set x [snap_up [expr {$x + [um [[$inst getMaster] getWidth]] + $staging_channel}] $placement_grid]
  set inst $staging($east)
  place $inst $x $core_y0 R0
  set x [snap_up [expr {$x + [um [[$inst getMaster] getWidth]] + $macro_spacing}] $placement_grid]
  incr index
  if {$index == 2} {
    set middle_x0 $x
    set x [snap_up [expr {$x + $middle_channel}] $placement_grid]
    set middle_x1 $x
  }
}
set staging_top [expr {$core_y0 + [um [[$inst getMaster] getHeight]]}]
puts [format "east end %.3f um wide" [expr {$core_x1 - $x}]]

# Keep the middle channel sparse for the bank arbiters and later changes. The
# placers take a partial blockage as a full one, so the channel is blocked in
# seven rows of every ten instead. The blockages stop short of the row ends,
# where the end caps stand.
set channel_x0 [expr {$middle_x0 + $macro_halo + 1}]
set channel_x1 [expr {$middle_x1 - $macro_halo - 1}]
set open_rows [expr {round(10 * $middle_density)}]
for {set y $core_y0} {$y < $staging_top - 1e-6} {set y [expr {$y + 10 * $row_height}]} {
  set y0 [expr {$y + $open_rows * $row_height}]
  set y1 [expr {min($y + 10 * $row_height, $staging_top)}]
  if {$y1 > $y0} {
    odb::dbBlockage_create $block [dbu $channel_x0] [dbu $y0] [dbu $channel_x1] [dbu $y1]
  }
}

# Collect the bank control logic: the arbiters, and the gates between them or
# the pointer registers and the staging macros' address, write and enable pins
set control {}
foreach inst [$block getInsts] {
  if {[string match {u_staging.u_arb[0-3]/*} [$inst getName]]} {
    lappend control $inst
    set member([$inst getName]) 1
  }
}
if {[llength $control] == 0} {
  error "no cells of the bank arbiters u_staging.u_arb0 to u_arb3"
}
set arbiter_cells [llength $control]
set pending {}
foreach key $staging_order {
  foreach pin {addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] we_in ce_in} {
    lappend pending [[$staging($key) findITerm $pin] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [info exists member([$inst getName])] || [[$inst getMaster] isSequential]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set member([$inst getName]) 1
    lappend control $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Fence the bank control logic into the middle channel, so that each grant
# and address leaves from between the halves and reaches both macros of its
# bank set equally far
set region [odb::dbRegion_create $block bank_control]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu [expr {$middle_x0 + $macro_halo}]] [dbu $core_y0] [dbu [expr {$middle_x1 - $macro_halo}]] [dbu $staging_top]
foreach inst $control {
  $region addInst $inst
}
puts [format "bank control: %d cells, %d of them in the arbiters, fenced into x %.3f to %.3f um" \
  [llength $control] $arbiter_cells [expr {$middle_x0 + $macro_halo}] [expr {$middle_x1 - $macro_halo}]]

# Count the north pins to find where each lane group will stand
set north_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(rst_n|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} {
    incr north_pins
  }
}
set lane_pins 176
set core_width [expr {$core_x1 - $core_x0}]

# Place each log macro under the lane groups whose drain bits it holds
puts "replay log"
set log_macros [macros_of fakeram_256x128]
foreach inst $log_macros {
  set slice [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set master [$inst getMaster]
  set group [expr {(128.0 * $slice + 64.0) / 40.0}]
  set pin [expr {$lane_pins * $group + ($group >= 8 ? 1 : 0)}]
  set center [expr {$core_x0 + $core_width * $pin / $north_pins}]
  set x [snap_down [expr {$center - [um [$master getWidth]] / 2}] $placement_grid]
  set y [snap_down [expr {$core_y1 - $pin_band - [um [$master getHeight]]}] $macro_y_grid]
  place $inst $x $y R0
}

# Stack the tag macros on the east edge, pins facing the tag state. The
# column stands so that two pairs of M5 straps cross it, because one pair
# alone left the macros' supply drop near the limit.
puts "tag RAMs"
set tag_order {}
foreach inst [macros_of fakeregfile_128x64] {
  lappend tag_order [list [join [lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] ,] $inst]
}
set strap_x0 [expr {$core_x0 + [dict get $m5_strap offset]}]
set strap_pitch [dict get $m5_strap pitch]
set tag_width [um [[[lindex $tag_order 0 1] getMaster] getWidth]]
set x [expr {$core_x1 - $tag_width + 0.8}]
set x [snap_down [expr {$strap_x0 + floor(($x - $strap_x0) / $strap_pitch) * $strap_pitch - 0.8}] $placement_grid]
set y $core_y0
foreach entry [lsort -index 0 $tag_order] {
  set inst [lindex $entry 1]
  place $inst $x $y R0
  set y [expr {$y + [um [[$inst getMaster] getHeight]]}]
}

# Check the count and overlaps
set macros [concat [macros_of fakeram7_64x256] $log_macros [macros_of fakeregfile_128x64]]
if {[llength $macros] != 17} {
  error "expected 17 macros, found [llength $macros]"
}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin]
        && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      error "macros [$a getName] and [$b getName] overlap"
    }
  }
}

save_stage 3_macros
