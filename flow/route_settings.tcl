# Clock tree and routing settings

# Corners and modes
set fast_libs        [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_FF_nldm_2{11120,20122,20123}.lib*]]
set mode_constraints [list func $sdc_file shift constraints/shift.sdc]

# Clock tree
set clock_buffer     BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew   25
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx4f_ASAP7_75t_L

# Clock the macros 20 ps ahead of the registers, which spares hold buffers on
# their inputs (they need about 50 ps of hold) at little cost to setup. The
# delay terms estimate a macro's arrival from a tree net's driver, in ps and um.
set macro_clock_lead  20
set macro_buffer_delay 18
set wire_delay_square 0.0017
set wire_delay_linear 0.12
set length_cost       0.1
set macro_clock_tolerance 8

# Timing repair, in ps. The tree's repair aims past the clock, since setup
# fell by up to 330 ps from the placement's wire estimates to global routes.
set tree_setup_margin 40
set route_setup_margin 20
set setup_margin     0
set hold_margin      5
set route_hold_margin 8

# Keep slews a fifth under the library's limit until the wires are extracted
set slew_margin      20

# Routing
set pin_column_layers {M3 M5}
set pin_column_margin 0.15
set layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Rounds that hold the nets of late paths to their length after global
# routing's repair (global_route.tcl): none in the 1.05 GHz grade
set late_net_rounds    0
set late_net_margin    0
set late_net_min_span  20
set late_net_stretch   1.3
# Fill each row with the flavor of its neighbours, since the implant layers
# of two flavors may not meet
set filler_masters   {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavor
  }
}

# Extraction. The technology LEF gives the cut layers no resistance, so they
# take the kit's via values (setRC.tcl, in ohms), as sign-off does.
set extraction_rules $platform_dir/rcx_patterns.rules
set cut_resistance   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Extract the routed wires with OpenROAD, the extractor that sign-off runs.
# The router's own extraction read 7.8% more capacitance on the same rules,
# and up to a fifth more on short nets.
set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# Repair on the routed wires, in ps and percent of each limit. These wires
# time as sign-off times them, so the setup margin is kept for the change
# order, which adds about 10 ps to the write data select.
set post_setup_margin 20
set post_hold_margin  5
set post_slew_margin  10
set post_cap_margin   10
set post_rounds       3
# own: the loop of post_route.tcl; routed: the router's repair of routed
# timing, which takes back a round that loses. The loop's second round took
# one base from -54.6 to -142.6 ps with 85 slew pins (run merge-clear).
set post_route_repair routed
# 1: a round of slew repair also on the nets of ports held by case analysis.
# Sign-off found the test_mode port net at 348 ps against 320 ps on the base
# of run set-aside, where timing had left it out.
set post_case_ports 1
set hold_buffer      BUFx2_ASAP7_75t_R
set slew_buffer      BUFx4f_ASAP7_75t_R

# A speed grade's settings again, so that they may change these too
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
