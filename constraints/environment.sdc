# Port environment and derates

# Drive every input, the clock included, from the neighbour's buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs
set_load 5 [all_outputs]
set_load 10 [get_ports {img_awvalid img_awaddr img_wvalid img_wdata img_wstrb img_bready}]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros ship a typical view alone, so they carry twice the derate.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
