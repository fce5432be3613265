# Intrados-PDR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
CONFIG := signoff/pdr.toml
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Name each stage by the content of its inputs, so that an unchanged stage is not run again
hash = $(shell for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16)
files_under = $(shell find $(1) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null | sort)

RTL_FILES := $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/files.f)

include tools/tools.mk

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pdr.synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_KEY := $(call hash,rtl/files.f $(RTL_FILES) constraints/func.sdc constraints/environment.sdc $(SYNTH_SCRIPTS))
SYNTH_STAMP := $(SYNTH_DIR)/done.$(SYNTH_KEY)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/done.* $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_NETLIST)
	$(call synthesize,$(SYNTH_DIR)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/slvt_share.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/slvt_share.txt
	touch $@

.PHONY: synth
synth: $(SYNTH_STAMP)

# Other parts of the build
-include tools/sim.mk
-include tb/bench.mk
-include model/model.mk
-include flow/layout.mk
-include scripts/scripts.mk
-include eco/eco.mk
-include eco/metal.mk

# Equivalence of the synthesized netlist
EQUIV_DIR := $(BUILD)/equiv
EQUIV_KEY := $(call hash,$(EQUIV_SCRIPTS))
EQUIV_SYNTH_STAMP := $(EQUIV_DIR)/synth/done.$(SYNTH_KEY).$(EQUIV_KEY)

$(EQUIV_SYNTH_STAMP): $(SYNTH_STAMP)
	mkdir -p $(@D)
	rm -f $(@D)/done.*
	$(call prove_equal,$(SYNTH_NETLIST),$(@D),$(SYNTH_STAGES)) 2>&1 | tee $(@D)/run.log
	touch $@

.PHONY: equiv
equiv: $(EQUIV_SYNTH_STAMP)

# Equivalence of the placed netlist, with scan held off
EQUIV_PLACE_STAMP = $(EQUIV_DIR)/place/done.$(notdir $(PLACE_STAMP)).$(EQUIV_KEY)

$(EQUIV_DIR)/place/done.%: $(PLACE_STAMP) $(SYNTH_STAMP)
	$(if $(PLACE_NETLIST),,$(error flow/layout.mk sets no PLACE_NETLIST))
	mkdir -p $(@D)
	rm -f $(@D)/done.*
	$(call prove_equal,$(PLACE_NETLIST),$(@D),$(SYNTH_STAGES)) 2>&1 | tee $(@D)/run.log
	touch $@

.PHONY: equiv-place
equiv-place: $(EQUIV_PLACE_STAMP)

# Early sign-off of the constraints
SIGNOFF_INPUTS := $(call files_under,constraints signoff) $(wildcard design.json)
EARLY_KEY := $(call hash,$(SIGNOFF_INPUTS))
EARLY_SYNTH_STAMP := $(BUILD)/signoff_early/done.$(SYNTH_KEY).$(EARLY_KEY)
EARLY_PLACE_STAMP = $(BUILD)/signoff_early_place/done.$(notdir $(PLACE_STAMP)).$(EARLY_KEY)

$(EARLY_SYNTH_STAMP): $(SYNTH_STAMP) $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(@D)
	touch $@

$(BUILD)/signoff_early_place/done.%: $(PLACE_STAMP) $(SIGNOFF_INPUTS)
	$(if $(PLACE_DEF),,$(error flow/layout.mk sets no PLACE_DEF))
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(@D)
	touch $@

.PHONY: early early-place
early: $(EARLY_SYNTH_STAMP)
early-place: $(EARLY_PLACE_STAMP)

# Function checks of sign-off: lock, design description, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_KEY := $(call hash,$(call files_under,rtl tb tests model signoff) $(wildcard design.json))
FUNCTION_STAMP := $(BUILD)/signoff_function/done.$(FUNCTION_CHECKS).$(FUNCTION_KEY)

$(FUNCTION_STAMP):
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(@D)
	touch $@

.PHONY: function-checks
function-checks: $(FUNCTION_STAMP)

# Continuous integration, also the test command
.PHONY: ci test
ci: function-checks synth place equiv-place early-place floorplan-check
test: ci

# Whole sign-off of the three revisions, the base first, and the project's
# own scripts beside each
.PHONY: signoff signoff-run slvt-final
signoff: signoff-run slvt-final $(SIGNOFF_SCRIPTS) eco-signoff metal-signoff

# Pass SIGNOFF_FLAGS=--record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-run: all
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

slvt-final: layout
	$(if $(FINAL_NETLIST),,$(error flow/layout.mk sets no FINAL_NETLIST))
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST)

# Every result from the committed files
.PHONY: all
all: synth equiv layout views

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_early $(BUILD)/signoff_early_place $(BUILD)/signoff_function $(CLEAN_DIRS)
