# Route of the changed nets with every other wire held

source [file join [file dirname [info script]] .. .. flow scenes.tcl]
set patched_def $::env(METAL_PATCHED_DEF)
set routed_def $::env(METAL_ROUTED_DEF)
set top_layer $::env(METAL_TOP_LAYER)
set drc_report $::env(METAL_DRC_REPORT)
set_thread_count $thread_count

# Read the patched layout as DEF. The held wires are turned into special
# wiring in this session alone, which writes no database.
read_layouts
read_def $patched_def
set block [ord::get_db_block]

set handle [open $::env(METAL_NETS)]
array set changed {}
foreach name [split [string trim [read $handle]] "\n"] {
  set changed($name) 1
}
close $handle

# Hold every other net by turning its wires into special wires, which the
# router keeps and never moves. A regular net with wires is ripped up and
# moved when a neighbour needs room.
set held 0
set held_shapes 0
set routed {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set held_patches 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[info exists changed([$net getName])]} {
    if {[$net getWire] ne "NULL"} {
      error "changed net [$net getName] still has its old wires"
    }
    lappend routed $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y STRIPE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr held_shapes
      }
    }

    # Add the wire's patches, which the path iterator passes over, at the
    # point and on the layer where each stands
    $decoder begin $wire
    set layer NULL
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_opcodes} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode in $via_opcodes} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [expr {[$layer getName] eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign [$decoder getRect] x0 y0 x1 y1
        odb::dbSBox_create $special_wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] STRIPE
        incr held_patches
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $held_shapes shapes and $held_patches patches, [llength $routed] nets to route"
if {[llength $routed] != [array size changed]} {
  error "[array size changed] changed nets listed, [llength $routed] found without wires"
}

# Route the changed nets up to the given layer, with the macro pin columns
# kept clear as the base did
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
block_pin_columns
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
clear_pin_columns

# Count the router's violations on the changed nets. The held wires, cut
# into special shapes, show minimum area and end-of-line markers of their
# own, which the router cannot mend and which are not in the spliced DEF.
set violations 0
set held_markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set ours 0
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name] && [info exists changed([string map {\\ {}} $name])]} {
        set ours 1
      }
    }
    if {$ours} {
      incr violations
    } else {
      incr held_markers
    }
  }
  close $handle
}
set layers {}
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "changed net [$net getName] was left without wires"
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict set layers [[$via getBottomLayer] getName] 1
        dict set layers [[$via getTopLayer] getName] 1
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
puts "metal route: top layer $top_layer, $violations router violations on the changed nets ($held_markers among held wires), wires on [lsort [dict keys $layers]]"
puts "figure route_violations $violations"
write_def $routed_def
