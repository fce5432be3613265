# pdr synthesis

# Take the output folder, thread count and an optional tag count
lassign $argv out_dir threads tags
if {$out_dir eq "" || $threads eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR THREADS \[TAGS\]"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports
set_thread_count $threads

# The grade's settings: its constraints and the threshold voltages that
# synthesis may choose from (make passes both; these are the 1.05 GHz grade's)
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
set vts [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "RVT LVT"}]

# Read the slow corner, RVT first so that its units rule
set lib_dir $platform/lib/NLDM
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the SRAM views last, because they are in ns and pF
set macros {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the wire figures and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Keep to the cells that layout can scan and route. The only flip-flops
# left are DFFHQNx1 to x3, which are swapped for SDFHx1 to x3 after the
# floorplan. The fractional-drive cells are barred as in the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
}
# and the cells that the grade's settings bar as well
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# Keep the bank arbiters' borders, so that the grant nets keep their names
# and a later change of the arbitration can be patched into the routed
# database by replacing the arbiters' few cells.
set_keep_hierarchy -in_place pdr_bank_arbiter

# Read the RTL in the order of its file list
set handle [open $root/rtl/files.f]
set sources {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $root/$line
  }
}
close $handle
if {$tags ne ""} {
  read_rtl -top pdr -parameter TAGS=$tags {*}$sources
} else {
  read_rtl -top pdr {*}$sources
}

# Keep every register under its RTL name and polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain and build. Register paths get 5% beyond the sign-off derate,
# because synthesis spends every spare picosecond on area and placement
# then has nothing left to lose.
read_sdc -read_dir /opt/signoff $root/$sdc_file
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/pdr.synth.v
write_register_record $out_dir/reports/registers.tsv
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 40 > $out_dir/reports/paths.txt
report_cell_usage > $out_dir/reports/cells.txt
report_check_types > $out_dir/reports/limits.txt
report_self_check > $out_dir/reports/self_check.txt
