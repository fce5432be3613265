# Layout settings

# Design and run
set design_name pdr
set layout_dir  [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist     [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/pdr.synth.v"}]
set sdc_file    [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [lmap vt {R L SL} {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set slow_libs    [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]]
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R

# Keep repairs off the cells that synthesis bars, and off SLVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_SL}

# Floorplan
# The core was sized at the RTL freeze for 48% starting utilization at 5:2 and
# is held since, so the die and the abstract stay as released.
set core_utilization 0.48
set core_aspect      2.5
set core_width       406.08
set core_height      162.27
set row_height       0.27

# Macros and channel edges stand on 0.432 um in x, a multiple of the site and
# the M5 pitch, and 2.16 um in y, a multiple of the row and the M4 pitch, so
# that every macro pin lies on an M4 track.
set placement_grid   0.432
set macro_y_grid     2.16
set core_margin      2.16

# Macros
set macro_halo       2.0

# Keep backs of macros at least 0.1 um apart. Snapped to the grid, abutting
# staging macros were left 14 nm apart, under the spacing of their M1 to M4
# obstructions.
set macro_spacing    0.1
set staging_channel_minimum 16.416
set middle_channel   14.256
set east_end_width   40.0
set pin_band         14.04
set middle_density   0.30

# Pins
set north_layers     {M5 M7}
set south_layer      M5
set south_pin_pitch  0.432
set pin_depth        0.432
set strap_clearance  0.1

# Power grid
# M8 and M9 straps are 2.0 um wide, the deck's maximum for those layers. M9
# sits 0.2 um west of M8 so that each bump pad on the die covers three straps
# of its net.
set rail_width       0.018
set m5_strap         {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap         {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap         {width 0.544 spacing 2.156 pitch 5.4  offset 2.0}
set m8_strap         {width 2.0   spacing 1.125 pitch 6.25 offset 4.8}
set m9_strap         {width 2.0   spacing 1.125 pitch 6.25 offset 4.6}
set m6_m7_cut_pitch  {0.34 0.08}
set m8_m9_cut_pitch  0.114
set tap_distance     25

# Bumps for the drop estimate, VDD and VSS alternating
set bump_pitch       50
set bump_size        16

# Placement
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.60
set placed_utilization_limit 0.56

# Spare cells
# One cluster holds 22 gates and two scan flops, with a tie cell for their
# inputs and a spare tie cell of each level. Clusters stand at the control
# registers of the units that a late change is most likely to touch, on a
# grid of spare_dense_pitch, and on a coarse grid over the rest of the
# upper tier and the east end. The staging row gets clusters only in its
# middle channel, beside the bank control.
set spare_mix {
  INVx2_ASAP7_75t_R   inv   4
  BUFx2_ASAP7_75t_R   buf   2
  NAND2x1_ASAP7_75t_R nand2 3
  NOR2x1_ASAP7_75t_R  nor2  3
  AOI21x1_ASAP7_75t_R aoi21 2
  OAI21x1_ASAP7_75t_R oai21 2
  AOI22x1_ASAP7_75t_R aoi22 2
  OAI22x1_ASAP7_75t_R oai22 2
  XOR2x1_ASAP7_75t_R  xor2  2
  SDFHx1_ASAP7_75t_R  flop  2
  TIEHIx1_ASAP7_75t_R tiehi 1
}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_pattern      spare_*
set spare_units        {u_seq u_image u_tracker u_staging}
set spare_control_bits 16
set spare_dense_pitch  20.0
set spare_sparse_pitch 60.0
set spare_reach        25.0
set spare_arbiters     u_staging.u_arb*
set spare_arbiter_margin 4.0

# Scan
set scan_chains      16
set scan_flops       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude     {*u_reset_sync*}
set scan_out_buffer  BUFx2_ASAP7_75t_R
set case_ports      {scan_en test_mode}

# Inputs
set port_buffer      BUFx2_ASAP7_75t_R


# Clock gates that take another threshold voltage (patterns, and the flavor
# R, L or SL); the 1.05 GHz grade keeps every gate as synthesis left it
set fast_clock_gates {}
set fast_clock_gate_vt R

# A speed grade's own settings, read last so that they may change any of the
# above (make names the file; the 1.05 GHz grade has none)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
