rtl/pdr_clock_gate.sv
rtl/pdr_reset_sync.sv
rtl/pdr_tag_ram.sv
rtl/pdr_stage_ram.sv
rtl/pdr_log_ram.sv
rtl/pdr_skid.sv
rtl/pdr_bank_arbiter.sv
rtl/pdr_fill_port.sv
rtl/pdr_tracker.sv
rtl/pdr_xbar.sv
rtl/pdr_staging.sv
rtl/pdr_image.sv
rtl/pdr_seq.sv
rtl/pdr_save_port.sv
rtl/pdr_replay.sv
rtl/pdr.sv
