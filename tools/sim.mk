# Testbench runs in Poppy, four-state

SIM_DIR     := $(BUILD)/sim
SIM_THREADS ?= 3
SIM_SEED    ?= 1
# A grade sets its own period; the 1.05 GHz grade's comes from design.json
SIM_PERIOD  ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_TAGS    := $(shell $(PYTHON) -c 'import json, re; runs = json.load(open("design.json"))["bench"]["plusargs"]; print(" ".join(re.findall(r"\+tags=\d+", runs[0])))')
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES   := $(RTL_FILES) $(wildcard tb/macros/*.sv) tb/pdr_model.sv tb/pdr_tb.sv
# $(call poppy_sim,SOURCE_ROOT,CACHE) simulates the sources under SOURCE_ROOT,
# the project's own or the ECO revision's patched copy
poppy_sim    = poppy sim --threads $(SIM_THREADS) --cache $(2) --timescale 1ns/1ps \
               --top pdr_tb -I$(1)/tb -v $(SIM_CELLS) $(addprefix $(1)/,$(SIM_FILES)) --seed $(SIM_SEED)
POPPY_SIM    = $(call poppy_sim,$(SRC),$(SIM_DIR)/cache)

# $(call sim_run_in,NAME,PLUSARGS,SOURCE_ROOT,LOG_DIR) passes when Poppy exits 0
# and the log ends in BENCH PASS
sim_run_in = mkdir -p $(4); \
  timeout 300 $(call poppy_sim,$(3),$(4)/cache) $(2) +period_ns=$(SIM_PERIOD) > $(4)/$(1).log 2>&1; status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(4)/$(1).log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS  $(1)"; \
  else echo "FAIL  $(1) (exit $$status, $${verdict:-no BENCH line}): $$(grep -m1 'ERROR' $(4)/$(1).log)"; false; fi
sim_run = $(call sim_run_in,$(1),$(2),$(SRC),$(SIM_DIR))

# $(call xcheck_without_reset,SOURCE_ROOT,LOG_DIR) passes only when the reset
# check fails for an unknown control output with reset never asserted
xcheck_without_reset = \
  if ( $(call sim_run_in,xcheck_without_reset,+test=xcheck +no_reset $(SIM_TAGS),$(1),$(2)) ) > /dev/null; then \
    echo "FAIL  xcheck passed with reset never asserted"; false; \
  elif ! grep -q 'control output unknown' $(2)/xcheck_without_reset.log; then \
    echo "FAIL  xcheck without reset failed for another reason"; false; \
  else \
    echo "PASS  xcheck fails with reset never asserted: $$(grep -m1 'control output unknown' $(2)/xcheck_without_reset.log)"; \
  fi

# Every run of design.json
.PHONY: sim
sim:
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  ( $(call sim_run,$$name,$$args) ) || failed=$$((failed + 1)); \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(SRC)/design.json"))["bench"]["plusargs"]))'); \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# No control output unknown after reset
.PHONY: xcheck
xcheck: $(SRC_STAMP)
	@$(call sim_run,xcheck,+test=xcheck $(SIM_TAGS))

# The same run with reset never asserted must fail
.PHONY: xcheck-without-reset
xcheck-without-reset: $(SRC_STAMP)
	@$(call xcheck_without_reset,$(SRC),$(SIM_DIR))

SIGNOFF_SCRIPTS += xcheck xcheck-without-reset
CLEAN_DIRS += $(SIM_DIR)
