# Cell models from the kit's Liberty

yosys -import

# Read the function of every cell, at any corner, in each threshold voltage
set libraries [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]]
if {[llength $libraries] != 15} {
  error "expected 15 Liberty files, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty -ignore_miss_func $library
}

# Liberty gives the integrated clock gates no function, so they come from icg_models.v
write_verilog -noattr $::env(CELL_MODELS)
puts "cell models: [llength $libraries] libraries read, written to $::env(CELL_MODELS)"
