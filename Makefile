# Intrados-PDR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Name each stage by the content of its inputs, so that an unchanged stage is not run again
hash = $(shell for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-16)
files_under = $(shell find $(1) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null | sort)

RTL_FILES := $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' rtl/files.f)

# Speed grade. Without GRADE, make builds the 1.05 GHz grade (952 ps) under
# build/ with the settings below. GRADE=115 builds the 1.15 GHz grade (869 ps)
# under build/g115, with the settings of flow/grade_115.mk, from a copy of
# the sources with the grade's patches applied.
GRADE ?=
GRADES := 115
BUILD := build
CONFIG := signoff/pdr.toml
SRC := .
GRADE_FILES :=
GRADE_PATCHES :=
GRADE_SETTINGS :=
DESIGN_OPTIONS :=
FUNC_SDC_FILE := constraints/func.sdc
SYNTH_VTS := RVT LVT
SYNTH_DONT_USE :=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
GRADE_FILES += flow/grade_$(GRADE).mk
endif
SDC_FILES := $(FUNC_SDC_FILE) constraints/func_ports.sdc constraints/environment.sdc
export SYNTH_SDC := $(FUNC_SDC_FILE)
export SYNTH_VTS SYNTH_DONT_USE GRADE_SETTINGS

include tools/tools.mk

# A grade's sources: a copy with its patches applied and design.json pointed
# at the copy
ifneq ($(GRADE),)
SRC := $(BUILD)/src
SRC_INPUTS := $(call files_under,rtl tb constraints) design.json $(SYNTH_SCRIPTS) $(EQUIV_SCRIPTS) eco/design.py $(GRADE_FILES)
SRC_KEY := $(call hash,$(SRC_INPUTS) $(GRADE_PATCHES))
SRC_STAMP := $(SRC)/done.$(SRC_KEY)

$(SRC_STAMP): $(SRC_INPUTS) $(GRADE_PATCHES)
	rm -rf $(SRC)
	mkdir -p $(SRC)/tools
	cp -r rtl tb constraints design.json $(SRC)/
	cp $(SYNTH_SCRIPTS) $(EQUIV_SCRIPTS) $(SRC)/tools/
	for file in $(GRADE_PATCHES); do \
	  echo "grade $(GRADE): applying $$file"; \
	  patch -d $(SRC) -p1 --forward --no-backup-if-mismatch < $$file; \
	done
	$(PYTHON) eco/design.py $(SRC)/design.json $(SRC) $(DESIGN_OPTIONS) > $(SRC)/design.moved.json
	mv $(SRC)/design.moved.json $(SRC)/design.json
	touch $@
else
SRC_KEY := $(call hash,rtl/files.f $(RTL_FILES))
SRC_STAMP :=
endif

.PHONY: src
src: $(SRC_STAMP)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pdr.synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_KEY := $(shell echo '$(SRC_KEY) $(SYNTH_VTS) $(SYNTH_DONT_USE)' '$(call hash,$(SDC_FILES) $(SYNTH_SCRIPTS))' | sha256sum | cut -c1-16)
SYNTH_STAMP := $(SYNTH_DIR)/done.$(SYNTH_KEY)

$(SYNTH_STAMP): $(SRC_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/done.* $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_NETLIST)
	cd $(SRC) && $(call synthesize,$(abspath $(SYNTH_DIR))) 2>&1 | tee $(abspath $(SYNTH_DIR))/synth.log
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
ifeq ($(GRADE),)
-include eco/metal.mk
endif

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
SIGNOFF_INPUTS := $(call files_under,constraints signoff) $(wildcard design.json) $(GRADE_FILES)
EARLY_KEY := $(shell echo '$(SRC_KEY)' '$(call hash,$(SIGNOFF_INPUTS))' | sha256sum | cut -c1-16)
EARLY_SYNTH_STAMP := $(BUILD)/signoff_early/done.$(SYNTH_KEY).$(EARLY_KEY)
EARLY_PLACE_STAMP = $(BUILD)/signoff_early_place/done.$(notdir $(PLACE_STAMP)).$(EARLY_KEY)

$(EARLY_SYNTH_STAMP): $(SYNTH_STAMP) $(SIGNOFF_INPUTS) $(SRC_STAMP)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(@D)
	touch $@

$(BUILD)/signoff_early_place/done.%: $(PLACE_STAMP) $(SIGNOFF_INPUTS) $(SRC_STAMP)
	$(if $(PLACE_DEF),,$(error flow/layout.mk sets no PLACE_DEF))
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(@D)
	touch $@

.PHONY: early early-place
early: $(EARLY_SYNTH_STAMP)
early-place: $(EARLY_PLACE_STAMP)

# Function checks of sign-off: lock, design description, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_KEY := $(call hash,$(call files_under,rtl tb tests model signoff) $(wildcard design.json) $(GRADE_FILES) $(GRADE_PATCHES))
FUNCTION_STAMP := $(BUILD)/signoff_function/done.$(FUNCTION_CHECKS).$(FUNCTION_KEY)

$(FUNCTION_STAMP): $(SRC_STAMP)
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(@D)
	touch $@

.PHONY: function-checks
function-checks: $(FUNCTION_STAMP)

# Continuous integration, also the test command: the 1.05 GHz grade's checks
# above, and each other grade's early sign-off and floorplan check at
# placement
.PHONY: ci test grade-ci
ci: function-checks synth place equiv-place early-place floorplan-check grade-ci
test: ci
grade-ci:
	$(if $(GRADE),,for grade in $(GRADES); do $(MAKE) GRADE=$$grade early-place floorplan-check; done)

# Whole sign-off of the revisions, the base first, and the project's own
# scripts beside each: for the 1.05 GHz grade the base, ECO and metal
# revisions, then each other grade's base and ECO revision (grade-signoff)
.PHONY: signoff signoff-run slvt-final
ifeq ($(GRADE),)
signoff: signoff-run slvt-final $(SIGNOFF_SCRIPTS) eco-signoff metal-signoff
else
signoff: signoff-run slvt-final $(SIGNOFF_SCRIPTS) eco-signoff
endif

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

# The other grades, each by a make of its own: GRADE_TARGETS=... names what
# each builds (its whole build by default). The 1.15 GHz grade is deferred,
# so all, views and signoff leave it to these targets.
.PHONY: grades grade-signoff grade-views
GRADE_TARGETS ?= all
ifeq ($(GRADE),)
grades:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade $(GRADE_TARGETS); done
grade-signoff:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade signoff; done
grade-views:
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade views; done
endif

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_early $(BUILD)/signoff_early_place $(BUILD)/signoff_function $(CLEAN_DIRS)
