# Testbench runs in Poppy, four-state

SIM_DIR     := $(BUILD)/sim
SIM_THREADS ?= 3
SIM_SEED    ?= 1
SIM_PERIOD  := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_TAGS    := $(shell $(PYTHON) -c 'import json, re; runs = json.load(open("design.json"))["bench"]["plusargs"]; print(" ".join(re.findall(r"\+tags=\d+", runs[0])))')
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES   := $(RTL_FILES) $(wildcard tb/macros/*.sv) tb/pdr_model.sv tb/pdr_tb.sv
POPPY_SIM    = poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache --timescale 1ns/1ps \
               --top pdr_tb -Itb -v $(SIM_CELLS) $(SIM_FILES) --seed $(SIM_SEED)

# $(call sim_run,NAME,PLUSARGS) passes when Poppy exits 0 and the log ends in BENCH PASS
sim_run = mkdir -p $(SIM_DIR); \
  timeout 300 $(POPPY_SIM) $(2) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$(1).log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS  $(1)"; \
  else echo "FAIL  $(1) (exit $$status, $${verdict:-no BENCH line}): $$(grep -m1 'ERROR' $(SIM_DIR)/$(1).log)"; false; fi

# Every run of design.json
.PHONY: sim
sim:
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  ( $(call sim_run,$$name,$$args) ) || failed=$$((failed + 1)); \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# No control output unknown after reset
.PHONY: xcheck
xcheck:
	@$(call sim_run,xcheck,+test=xcheck $(SIM_TAGS))

# The same run with reset never asserted must fail
.PHONY: xcheck-without-reset
xcheck-without-reset:
	@if ( $(call sim_run,xcheck_without_reset,+test=xcheck +no_reset $(SIM_TAGS)) ) > /dev/null; then \
	  echo "FAIL  xcheck passed with reset never asserted"; false; \
	elif ! grep -q 'control output unknown' $(SIM_DIR)/xcheck_without_reset.log; then \
	  echo "FAIL  xcheck without reset failed for another reason"; false; \
	else \
	  echo "PASS  xcheck fails with reset never asserted: $$(grep -m1 'control output unknown' $(SIM_DIR)/xcheck_without_reset.log)"; \
	fi

SIGNOFF_SCRIPTS += xcheck xcheck-without-reset
CLEAN_DIRS += $(SIM_DIR)
