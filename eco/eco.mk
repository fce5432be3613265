# ECO revision

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
# A grade's own patches come first, as its sources have them
ECO_PATCHES := $(GRADE_PATCHES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

# Patch a copy of the sources, with design.json pointed at the copy
ECO_SRC_INPUTS := $(call files_under,rtl tb constraints) design.json $(SYNTH_SCRIPTS) eco/design.py $(GRADE_FILES)
ECO_SRC_KEY := $(shell echo '$(SYNTH_VTS) $(SYNTH_DONT_USE)' '$(call hash,$(ECO_SRC_INPUTS) $(ECO_PATCHES))' | sha256sum | cut -c1-16)
ECO_SRC_STAMP := $(ECO_SRC)/done.$(ECO_SRC_KEY)
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_SRC_STAMP): $(ECO_SRC_INPUTS) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	cp $(SYNTH_SCRIPTS) $(ECO_SRC)/tools/
	for file in $(ECO_PATCHES); do \
	  echo "eco: applying $$file"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$file; \
	done
	$(PYTHON) eco/design.py $(ECO_DESIGN) $(ECO_SRC) $(DESIGN_OPTIONS) > $(ECO_SRC)/design.moved.json
	mv $(ECO_SRC)/design.moved.json $(ECO_DESIGN)
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC_STAMP)

# Synthesize the copy with the project's script
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pdr.synth.v
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/done.$(ECO_SRC_KEY)

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(call synthesize,$(abspath $(ECO_SYNTH_DIR))) 2>&1 | tee $(abspath $(ECO_SYNTH_DIR))/synth.log
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_STAMP)

# Functional patch: which routed cells go, which come and which loads move
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_BASE_DB := $(LAYOUT_DIR)/14_final.odb
ECO_LIBRARIES = $(wildcard $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_PATCH_KEY := $(call layout_key,eco/patch.py eco/counterexample.py tools/patch_equiv.sh,$(ECO_SRC_KEY) $(SYNTH_KEY) $(LAYOUT_KEY_14_final))
ECO_PATCH_STAMP := $(ECO_LAYOUT)/patch.done.$(ECO_PATCH_KEY)
ECO_MATCH_ROUNDS := 6
ECO_PATTERNS := $(ECO_LAYOUT)/patch_patterns.json

# Match the patch, prove the changed netlist equal to the patched synthesis,
# and match again with each counterexample among the patterns
$(ECO_PATCH_STAMP): $(ECO_SYNTH_STAMP) $(LAYOUT_STAMP_14_final)
	mkdir -p $(ECO_LAYOUT)
	rm -f $(ECO_LAYOUT)/patch.done.* $(ECO_PATTERNS) $(ECO_LAYOUT)/patch.log
	echo '[]' > $(ECO_PATTERNS)
	set -o pipefail; for round in $$(seq 1 $(ECO_MATCH_ROUNDS)); do \
	  echo "eco patch: proof round $$round" | tee -a $(ECO_LAYOUT)/patch.log; \
	  $(PYTHON) eco/patch.py --patched-synth $(ECO_SYNTH_NETLIST) \
	    --routed $(LAYOUT_DIR)/final.v --routed-def $(LAYOUT_DIR)/final.def \
	    --libraries $(ECO_LIBRARIES) --patterns $(ECO_PATTERNS) --out $(ECO_LAYOUT)/patch.tcl \
	    --netlist-out $(ECO_LAYOUT)/patch_changed.v 2>&1 | tee -a $(ECO_LAYOUT)/patch.log || exit 1; \
	  status=0; tools/patch_equiv.sh $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/patch_changed.v $(ECO_LAYOUT)/patch_equiv \
	    2>&1 | tee -a $(ECO_LAYOUT)/patch.log || status=$$?; \
	  if [ $$status -eq 0 ]; then touch $@; exit 0; fi; \
	  if [ $$status -ne 1 ]; then exit 1; fi; \
	  $(PYTHON) eco/counterexample.py --trace $(ECO_LAYOUT)/patch_equiv/diff.vcd --patched-synth $(ECO_SYNTH_NETLIST) \
	    --routed $(LAYOUT_DIR)/final.v --libraries $(ECO_LIBRARIES) --patterns $(ECO_PATTERNS) \
	    2>&1 | tee -a $(ECO_LAYOUT)/patch.log || exit 1; \
	done; \
	echo "eco patch: FAIL, the changed netlist still differs after $(ECO_MATCH_ROUNDS) proof rounds"; exit 1

# Stages on the base's routed database, each keyed like the layout's
ECO_COMMON := eco/common.tcl tools/eco.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)

define eco_stage
ECO_KEY_$(1) := $$(call layout_key,$(2) $$(ECO_COMMON),$(4))
ECO_STAMP_$(1) := $$(ECO_LAYOUT)/$(1).done.$$(ECO_KEY_$(1))

$$(ECO_STAMP_$(1)): $(3)
	mkdir -p $$(ECO_LAYOUT)
	rm -f $$(ECO_LAYOUT)/$(1).done.*
	@echo "eco: $(1)"
	LAYOUT_DIR=$$(ECO_LAYOUT) ECO_BASE_DB=$$(ECO_BASE_DB) /usr/bin/time -f "eco: $(1) took %e s" \
	  $$(PNR) -log $$(ECO_LAYOUT)/$(1).log $(2) > $$(ECO_LAYOUT)/$(1).out 2>&1 || { tail -20 $$(ECO_LAYOUT)/$(1).out; exit 1; }
	grep -e '^eco ' -e '^figure ' $$(ECO_LAYOUT)/$(1).out || true
	tail -1 $$(ECO_LAYOUT)/$(1).out
	touch $$@
endef

$(eval $(call eco_stage,1_edit,eco/edit.tcl,$(ECO_PATCH_STAMP),$(ECO_PATCH_KEY)))
$(eval $(call eco_stage,2_place,eco/place.tcl,$(ECO_STAMP_1_edit),$(ECO_KEY_1_edit)))
$(eval $(call eco_stage,3_clock_scan,eco/clock_scan.tcl,$(ECO_STAMP_2_place),$(ECO_KEY_2_place)))
$(eval $(call eco_stage,4_route,eco/route.tcl,$(ECO_STAMP_3_clock_scan),$(ECO_KEY_3_clock_scan)))
$(eval $(call eco_stage,5_repair,eco/repair.tcl,$(ECO_STAMP_4_route),$(ECO_KEY_4_route)))
$(eval $(call eco_stage,6_final,eco/final.tcl,$(ECO_STAMP_5_repair),$(ECO_KEY_5_repair)))

# GDS of the ECO layout
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_GDS_STAMP := $(ECO_LAYOUT)/final_gds.done.$(call layout_key,flow/gds.py,$(ECO_KEY_6_final))

$(ECO_GDS_STAMP): $(ECO_STAMP_6_final)
	rm -f $(ECO_LAYOUT)/final_gds.done.*
	$(PYTHON) flow/gds.py $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	touch $@

.PHONY: eco eco-paths eco-check eco-scan-shift eco-views
eco: $(ECO_GDS_STAMP)

# Hand-off views of the ECO revision, made as the base's are
ECO_VIEWS_DIR := $(ECO_LAYOUT)/views
ECO_VIEWS_STAMP := $(ECO_VIEWS_DIR)/done.$(call layout_key,flow/views.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON),$(ECO_KEY_6_final))

$(ECO_VIEWS_STAMP): $(ECO_GDS_STAMP)
	mkdir -p $(ECO_VIEWS_DIR)
	rm -f $(ECO_VIEWS_DIR)/done.*
	for corner in $(VIEW_SESSIONS); do \
	  echo "eco views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DB=$(ECO_LAYOUT)/6_final.odb VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    $(PNR) -log $(ECO_VIEWS_DIR)/views_$$corner.log flow/views.tcl > $(ECO_VIEWS_DIR)/views_$$corner.out 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/views_$$corner.out; exit 1; }; \
	done
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/pdr.gds
	ls -l $(ECO_VIEWS_DIR)
	touch $@

eco-views: $(ECO_VIEWS_STAMP)
views: eco-views

# Slack of the arbiters' paths in the base layout, for the record
eco-paths: $(LAYOUT_STAMP_14_final)
	mkdir -p $(ECO_LAYOUT)
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_BASE_DB=$(ECO_BASE_DB) $(PNR) -log $(ECO_LAYOUT)/base_paths.log eco/paths.tcl \
	  > $(ECO_LAYOUT)/base_paths.out 2>&1 || { tail -20 $(ECO_LAYOUT)/base_paths.out; exit 1; }
	grep '^figure ' $(ECO_LAYOUT)/base_paths.out

# Picture of the patch's new cells and their nets around the middle channel
ECO_PICTURE := $(ECO_LAYOUT)/eco_cells.png
ECO_PICTURE_CELLS := u_staging.u_arb* eco_* u_staging.near*
ECO_PICTURE_AREA := 130 10 330 110

.PHONY: eco-picture
eco-picture: eco
	QT_QPA_PLATFORM=offscreen PICTURE=$(ECO_PICTURE) PICTURE_DEF=$(ECO_FINAL_DEF) \
	  PICTURE_CELLS='$(ECO_PICTURE_CELLS)' PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit eco/picture.tcl

# The frozen exceptions that this base's ECO needs, compared with the list
# in the sign-off configuration
ECO_CONFIG ?= signoff/pdr_eco.toml
ECO_REPLACED := u_staging.u_arb*

.PHONY: eco-frozen-list
eco-frozen-list: eco
	$(PYTHON) eco/frozen_list.py $(FINAL_DEF) $(ECO_FINAL_DEF) --replaced '$(ECO_REPLACED)' \
	  --new-flops $(foreach pattern,$(ECO_NEW_REGISTERS),'$(pattern)') --committed $(ECO_CONFIG)

# Equivalence with the patched synthesis and the frozen comparison with the base
eco-check: eco eco-frozen-list
	signoff run $(ECO_CONFIG) -j $(PNR_THREADS) --only equiv,frozen --out $(ECO_BUILD)/signoff_check

# Scan shift through every chain of the ECO netlist
eco-scan-shift: eco $(CELL_MODELS)
	@echo "scan shift: $(ECO_FINAL_NETLIST)"
	@$(call scan_shift,$(ECO_FINAL_NETLIST),$(ECO_BUILD)/scan_shift)

# The project's own scripts on the ECO revision: the reset check on the
# patched sources, and on the ECO layout the clock tree with the near flags'
# arrivals, the SLVT share and scan shift (above)
ECO_SIM_DIR := $(ECO_BUILD)/sim
ECO_NEW_REGISTERS := u_staging.near4_q* u_staging.near6_q*

.PHONY: eco-bench eco-xcheck eco-xcheck-without-reset eco-clock-tree eco-slvt
# Every bench run of the patched copy with the arbitration check bound, which
# sign-off's own bench leaves out
eco-bench: $(ECO_SRC_STAMP)
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench BUILD=$(abspath $(ECO_BUILD)) \
	  RTL_FILES="$(RTL_FILES)" PYTHON="$(PYTHON)" FLOW_HOME="$(FLOW_HOME)" SHELL="$(SHELL)"

eco-xcheck: $(ECO_SRC_STAMP)
	@$(call sim_run_in,xcheck,+test=xcheck $(SIM_TAGS),$(ECO_SRC),$(ECO_SIM_DIR))

eco-xcheck-without-reset: $(ECO_SRC_STAMP)
	@$(call xcheck_without_reset,$(ECO_SRC),$(ECO_SIM_DIR))

eco-clock-tree: eco
	@export CLOCK_NAMED='$(ECO_NEW_REGISTERS)'; $(call clock_tree,$(ECO_LAYOUT)/6_final.odb,$(CLOCK_DIR)/eco)

eco-slvt: eco
	$(PYTHON) scripts/slvt_share.py $(ECO_FINAL_NETLIST)

# Whole sign-off of the ECO revision and the project's own scripts beside it
.PHONY: eco-signoff eco-signoff-run
ECO_SIGNOFF_SCRIPTS := eco-frozen-list eco-bench eco-scan-shift eco-xcheck eco-xcheck-without-reset eco-clock-tree eco-slvt
eco-signoff-run: all
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

eco-signoff: eco-signoff-run $(ECO_SIGNOFF_SCRIPTS)

CLEAN_DIRS += $(ECO_BUILD)
