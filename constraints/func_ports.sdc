# Functional mode: the port budgets by interface, the environment and the
# test ports held off. The grade's file, func.sdc at 952 ps or func_115.sdc
# at 869 ps, creates the clock first and sources this file.

# Hold scan and test low. This takes the scan muxes, the clock gates' test
# enables and the reset synchronizer's bypass out of functional timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill return
set fill_inputs [get_ports {fill_valid fill_taken fill_tag fill_data}]
set_input_delay {*}$outside -max 430 $fill_inputs
set_input_delay {*}$outside -min 20 $fill_inputs
set fill_outputs [get_ports {fill_ready fill_credit}]
set_output_delay {*}$outside -max 380 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# Save in
set save_inputs [get_ports {save_valid save_data}]
set_input_delay {*}$outside -max 380 $save_inputs
set_input_delay {*}$outside -min 20 $save_inputs
set save_outputs [get_ports {save_ready save_credit}]
set_output_delay {*}$outside -max 380 $save_outputs
set_output_delay {*}$outside -min 0 $save_outputs

# Request tap
set tap_inputs [get_ports {tap_valid tap_first tap_data}]
set_input_delay {*}$outside -max 380 $tap_inputs
set_input_delay {*}$outside -min 20 $tap_inputs

# Drain in
set drain_inputs [get_ports {drain_valid drain_data}]
set_input_delay {*}$outside -max 380 $drain_inputs
set_input_delay {*}$outside -min 20 $drain_inputs
set_output_delay {*}$outside -max 380 [get_ports drain_ready]
set_output_delay {*}$outside -min 0 [get_ports drain_ready]

# Reissue out
set_input_delay {*}$outside -max 380 [get_ports reissue_ready]
set_input_delay {*}$outside -min 20 [get_ports reissue_ready]
set reissue_outputs [get_ports {reissue_valid reissue_data}]
set_output_delay {*}$outside -max 380 $reissue_outputs
set_output_delay {*}$outside -min 0 $reissue_outputs

# Image out
set image_inputs [get_ports {img_awready img_wready img_bvalid img_bresp}]
set_input_delay {*}$outside -max 380 $image_inputs
set_input_delay {*}$outside -min 20 $image_inputs
set image_outputs [get_ports {img_awvalid img_awaddr img_wvalid img_wdata img_wstrb img_bready}]
set_output_delay {*}$outside -max 475 $image_outputs
set_output_delay {*}$outside -min 0 $image_outputs

# Status
set status_outputs [get_ports {stat_state stat_done stat_error stat_error_code}]
set_output_delay {*}$outside -max 380 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in}]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min 20 $test_inputs
set_output_delay {*}$outside -max 380 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
