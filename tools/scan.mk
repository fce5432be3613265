# Gate-level simulation of the scan chains

# $(call gate_simulate,CACHE_DIR,TOP,FILES AND PLUSARGS) runs a netlist testbench four-state and
# exits non-zero on $fatal or $error
GATE_SIM_THREADS ?= 3
gate_simulate = poppy sim --threads $(GATE_SIM_THREADS) --cache $(1) --timescale 1ns/1ps --top $(2) $(3)
