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

# Clock insertion delay and skew at each corner, one session a corner
CLOCK_DIR := $(SCRIPTS_BUILD)/clock_tree
CLOCK_CORNERS := slow fast

# $(call clock_tree,LAYOUT,OUT_DIR) writes OUT_DIR/clock_tree.txt
clock_tree = mkdir -p $(2) && rm -f $(2)/clock_tree.txt && \
  for corner in $(CLOCK_CORNERS); do \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_LAYOUT=$(1) CLOCK_CORNER=$$corner CLOCK_ROWS=$(2)/$$corner.txt \
      $(PNR) -log $(2)/$$corner.log scripts/clock_tree.tcl > $(2)/$$corner.out 2>&1 \
      || { grep -e '^clock tree' -e 'Error' $(2)/$$corner.out; exit 1; }; \
    grep '^clock tree' $(2)/$$corner.out; \
  done && \
  { echo "\# clock arrival at register and macro clock pins of $(1), ps"; \
    echo "\# corner pins count minimum mean maximum skew"; \
    for corner in $(CLOCK_CORNERS); do cat $(2)/$$corner.txt; done; } > $(2)/clock_tree.txt && \
  cat $(2)/clock_tree.txt

.PHONY: clock-tree clock-tree-unbuilt
clock-tree: $(CTS_STAMP)
	$(if $(CTS_DB),,$(error flow/layout.mk sets no CTS_DB))
	@$(call clock_tree,$(CTS_DB),$(CLOCK_DIR)/tree)

# The same script must fail on the placed design, which has no clock tree yet
clock-tree-unbuilt: $(PLACE_STAMP)
	@mkdir -p $(CLOCK_DIR)
	@if ( $(call clock_tree,$(PLACE_DEF),$(CLOCK_DIR)/unbuilt) ) > $(CLOCK_DIR)/unbuilt.log 2>&1; then \
	  echo "FAIL  clock tree passed on the placed design"; false; \
	elif ! grep -q 'no clock tree is built' $(CLOCK_DIR)/unbuilt.log; then \
	  echo "FAIL  clock tree failed on the placed design for another reason"; tail -5 $(CLOCK_DIR)/unbuilt.log; false; \
	else \
	  echo "PASS  clock tree fails on the placed design: $$(grep -m1 'no clock tree is built' $(CLOCK_DIR)/unbuilt.log)"; \
	fi

# Figures of each revision's hand-off views, and how the ECO and metal
# revisions' differ from the base's (a report, not a check)
.PHONY: views-summary
views-summary: views
	@mkdir -p $(SCRIPTS_BUILD)
	$(PYTHON) scripts/views_summary.py base=$(VIEWS_DIR) eco=$(ECO_VIEWS_DIR) metal=$(METAL_VIEWS_DIR) \
	  > $(SCRIPTS_BUILD)/views_summary.txt
	@cat $(SCRIPTS_BUILD)/views_summary.txt

SIGNOFF_SCRIPTS += scan-shift scan-shift-swapped scan-shift-gate-held clock-tree clock-tree-unbuilt
CLEAN_DIRS += $(SCRIPTS_BUILD)
