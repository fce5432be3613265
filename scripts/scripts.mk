# Project sign-off scripts

SCRIPTS_BUILD := $(BUILD)/scripts

include tools/scan.mk

# Scan shift through every chain, on the routed netlist once there is one
SCAN_DIR := $(SCRIPTS_BUILD)/scan_shift
SCAN_NETLIST ?= $(or $(FINAL_NETLIST),$(PLACE_NETLIST))
SCAN_LAYOUT := $(if $(FINAL_NETLIST),layout,place)
SCAN_TIMEOUT := 900
CELL_MODELS := $(SCAN_DIR)/cells.v
SCAN_FILES := -v $(CELL_MODELS) -v scripts/icg_models.v $(addprefix -v ,$(wildcard tb/macros/*.sv)) scripts/scan_shift_tb.sv

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CELL_MODELS=$@ TMPDIR=/tmp yosys -q -c scripts/cell_models.tcl

# $(call scan_shift,NETLIST,OUT_DIR) traces the chains, then shifts a pattern through all of them
scan_shift = mkdir -p $(2) && \
  $(PYTHON) scripts/scan_chains.py $(1) $(2)/chains.txt && \
  { timeout $(SCAN_TIMEOUT) $(call gate_simulate,$(SCAN_DIR)/cache,scan_shift_tb,$(SCAN_FILES) $(1) +chains=$(2)/chains.txt) 2>&1 \
    | tee $(2)/simulation.log | grep --line-buffered -e '^scan shift' -e '^SCAN SHIFT'; } && \
  grep -qx 'SCAN SHIFT PASS' $(2)/simulation.log

# $(call scan_shift_fails,FAULT,OUT_DIR) breaks a copy of the netlist and passes only when exactly the
# broken chains fail
scan_shift_fails = mkdir -p $(2) && \
  $(PYTHON) scripts/break_chain.py $(1) $(SCAN_NETLIST) $(2)/pdr.v $(2)/expected.txt && \
  if ( $(call scan_shift,$(2)/pdr.v,$(2)) ) > $(2)/run.log 2>&1; then \
    echo "FAIL  scan shift passed on a netlist with a broken chain"; false; \
  fi && \
  failed=$$( { sed -n 's/^scan trace: FAIL, chain \([0-9]*\) .*/\1/p' $(2)/run.log; \
    sed -n 's/^scan shift: chain *\([0-9]*\):.*: FAIL$$/\1/p' $(2)/run.log; } | sort -n | uniq | tr '\n' ' ' | sed 's/ $$//') && \
  grep -m8 'FAIL' $(2)/run.log && \
  if [ "$$failed" = "$$(cat $(2)/expected.txt)" ]; then \
    echo "PASS  scan shift fails on chains $$failed of the broken netlist, as expected"; \
  else \
    echo "FAIL  scan shift failed on chains '$$failed', expected '$$(cat $(2)/expected.txt)'"; false; \
  fi

.PHONY: scan-shift scan-shift-swapped scan-shift-gate-held
scan-shift: $(SCAN_LAYOUT) $(CELL_MODELS)
	$(if $(SCAN_NETLIST),,$(error flow/layout.mk sets no PLACE_NETLIST or FINAL_NETLIST))
	@echo "scan shift: $(SCAN_NETLIST)"
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)

# The same run must fail on a copy with two scan inputs exchanged between chains
scan-shift-swapped: $(SCAN_LAYOUT) $(CELL_MODELS)
	@$(call scan_shift_fails,swap,$(SCAN_DIR)/swapped)

# and on a copy whose largest clock gate has its test enable held low
scan-shift-gate-held: $(SCAN_LAYOUT) $(CELL_MODELS)
	@$(call scan_shift_fails,gate,$(SCAN_DIR)/gate_held)

SIGNOFF_SCRIPTS += scan-shift scan-shift-swapped scan-shift-gate-held
CLEAN_DIRS += $(SCRIPTS_BUILD)
