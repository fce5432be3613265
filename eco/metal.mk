# Metal-only revision: error code capture on the spare cells

METAL_BUILD := $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_RTL_PATCH ?= eco/error_code_rtl.patch
METAL_TB_PATCH ?= eco/error_code_tb.patch
METAL_PATCHES := $(METAL_RTL_PATCH) $(METAL_TB_PATCH)

# Patch a copy of the sources, with design.json pointed at the copy
METAL_SRC_INPUTS := $(call files_under,rtl tb constraints) design.json $(SYNTH_SCRIPTS) eco/design.py
METAL_SRC_KEY := $(call hash,$(METAL_SRC_INPUTS) $(METAL_PATCHES))
METAL_SRC_STAMP := $(METAL_SRC)/done.$(METAL_SRC_KEY)
METAL_DESIGN := $(METAL_SRC)/design.json

$(METAL_SRC_STAMP): $(METAL_SRC_INPUTS) $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tools
	cp -r rtl tb constraints design.json $(METAL_SRC)/
	cp $(SYNTH_SCRIPTS) $(METAL_SRC)/tools/
	for file in $(METAL_PATCHES); do \
	  echo "metal: applying $$file"; \
	  patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$file; \
	done
	$(PYTHON) eco/design.py $(METAL_DESIGN) $(METAL_SRC) > $(METAL_SRC)/design.moved.json
	mv $(METAL_SRC)/design.moved.json $(METAL_DESIGN)
	touch $@

.PHONY: metal-src
metal-src: $(METAL_SRC_STAMP)

# Synthesize the copy with the project's script
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/pdr.synth.v
METAL_SYNTH_STAMP := $(METAL_SYNTH_DIR)/done.$(METAL_SRC_KEY)

$(METAL_SYNTH_STAMP): $(METAL_SRC_STAMP)
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	cd $(METAL_SRC) && $(call synthesize,$(abspath $(METAL_SYNTH_DIR))) 2>&1 | tee $(abspath $(METAL_SYNTH_DIR))/synth.log
	touch $@

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_STAMP)

# Stages on the routed base with spares, keyed like the base's last stage,
# which writes its database, DEF and netlist. A key hashed from those files
# when make reads this file would miss them in a fresh build.
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_BASE_DB := $(LAYOUT_DIR)/14_final.odb
METAL_BASE_DEF := $(LAYOUT_DIR)/final.def
METAL_BASE_NETLIST := $(LAYOUT_DIR)/final.v
METAL_BASE_KEY := $(LAYOUT_KEY_14_final)
METAL_COMMON := eco/metal/common.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)
METAL_LIBRARIES = $(wildcard $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
METAL_ENV = LAYOUT_DIR=$(METAL_LAYOUT) METAL_BASE_DB=$(METAL_BASE_DB)

# $(call metal_run,NAME,SCRIPT) runs one layout session and prints its own lines
metal_run = $(METAL_ENV) /usr/bin/time -f "metal: $(1) took %e s" \
  $(PNR) -log $(METAL_LAYOUT)/$(1).log $(2) > $(METAL_LAYOUT)/$(1).out 2>&1 || { tail -20 $(METAL_LAYOUT)/$(1).out; exit 1; }; \
  grep -e '^metal' -e '^figure ' $(METAL_LAYOUT)/$(1).out || true

# Free spares of the base, by query
METAL_KEY_spares := $(call layout_key,eco/metal/spares.tcl $(METAL_COMMON),$(METAL_BASE_KEY))
METAL_STAMP_spares := $(METAL_LAYOUT)/spares.done.$(METAL_KEY_spares)

$(METAL_STAMP_spares): $(LAYOUT_STAMP_14_final)
	mkdir -p $(METAL_LAYOUT)
	rm -f $(METAL_LAYOUT)/spares.done.*
	@$(call metal_run,spares,eco/metal/spares.tcl)
	touch $@

# The change as the fewest routed signals into each changed register, mapped
# onto the spares' types, then onto the nearest free spares
METAL_MAP_SCRIPTS := eco/metal/map.py eco/patch.py $(SPARE_MAP_SCRIPTS)
METAL_KEY_map := $(call layout_key,$(METAL_MAP_SCRIPTS),$(METAL_SRC_KEY) $(METAL_KEY_spares))
METAL_STAMP_map := $(METAL_LAYOUT)/map.done.$(METAL_KEY_map)
METAL_MAP_ARGS = --patched-synth $(METAL_SYNTH_NETLIST) --base-netlist $(METAL_BASE_NETLIST) \
  --libraries $(METAL_LIBRARIES) --change $(METAL_LAYOUT)/change.json --base-def $(METAL_BASE_DEF)

$(METAL_STAMP_map): $(METAL_SYNTH_STAMP) $(METAL_STAMP_spares)
	rm -f $(METAL_LAYOUT)/map.done.*
	$(PYTHON) eco/metal/map.py cone $(METAL_MAP_ARGS) --module $(METAL_LAYOUT)/change.v 2>&1 | tee $(METAL_LAYOUT)/map.log
	$(call map_to_spares,$(METAL_LAYOUT)/change.v,$(METAL_LAYOUT)/change.mapped.v,$$(awk '$$6 == 1 && $$2 !~ /^SDF/ {print $$2}' $(METAL_LAYOUT)/spares.tsv | sort -u)) \
	  > $(METAL_LAYOUT)/spare_map.log 2>&1 || { tail -20 $(METAL_LAYOUT)/spare_map.log; exit 1; }
	$(PYTHON) eco/metal/map.py assign $(METAL_MAP_ARGS) --mapped $(METAL_LAYOUT)/change.mapped.v \
	  --spares $(METAL_LAYOUT)/spares.tsv --out $(METAL_LAYOUT)/change.tcl \
	  --report $(METAL_LAYOUT)/spares_used.txt --flops $(METAL_LAYOUT)/new_flops.txt 2>&1 | tee -a $(METAL_LAYOUT)/map.log
	touch $@

# Layout stages, each on the one before
define metal_stage
METAL_KEY_$(1) := $$(call layout_key,$(2) $(5) $$(METAL_COMMON),$(4))
METAL_STAMP_$(1) := $$(METAL_LAYOUT)/$(1).done.$$(METAL_KEY_$(1))

$$(METAL_STAMP_$(1)): $(3)
	rm -f $$(METAL_LAYOUT)/$(1).done.*
	@echo "metal: $(1)"
	@$$(call metal_run,$(1),$(2))
	touch $$@
endef

$(eval $(call metal_stage,1_edit,eco/metal/edit.tcl,$(METAL_STAMP_map),$(METAL_KEY_map)))
$(eval $(call metal_stage,2_clock_scan,eco/metal/clock_scan.tcl,$(METAL_STAMP_1_edit),$(METAL_KEY_1_edit)))

# Route the changed nets with every other wire held, on the fewest layers
# that route them clean, and splice their wires into the patched DEF
METAL_TOP_LAYERS := M3 M4 M5 M6 M7
METAL_ROUTE_SCRIPTS := eco/metal/unroute.tcl eco/metal/route.tcl eco/metal/splice.py
METAL_KEY_3_route := $(call layout_key,$(METAL_ROUTE_SCRIPTS) $(METAL_COMMON),$(METAL_KEY_2_clock_scan) $(METAL_TOP_LAYERS))
METAL_STAMP_3_route := $(METAL_LAYOUT)/3_route.done.$(METAL_KEY_3_route)

$(METAL_STAMP_3_route): $(METAL_STAMP_2_clock_scan)
	rm -f $(METAL_LAYOUT)/3_route.done.* $(METAL_LAYOUT)/routed_*.def $(METAL_LAYOUT)/final.def
	@echo "metal: 3_route"
	@export METAL_STAGE_INPUT=2_clock_scan; $(call metal_run,unroute,eco/metal/unroute.tcl)
	@for top in $(METAL_TOP_LAYERS); do \
	  export METAL_PATCHED_DEF=$(METAL_LAYOUT)/patched.def METAL_NETS=$(METAL_LAYOUT)/route.nets.txt \
	    METAL_TOP_LAYER=$$top METAL_ROUTED_DEF=$(METAL_LAYOUT)/routed_$$top.def METAL_DRC_REPORT=$(METAL_LAYOUT)/route_drc_$$top.rpt; \
	  $(call metal_run,route_$$top,eco/metal/route.tcl); \
	  if grep -qx 'figure route_violations 0' $(METAL_LAYOUT)/route_$$top.out; then \
	    echo "metal: the changed nets route clean up to $$top"; \
	    echo $$top > $(METAL_LAYOUT)/route_top_layer.txt; \
	    break; \
	  fi; \
	done
	@test -s $(METAL_LAYOUT)/route_top_layer.txt || { echo "metal: FAIL, the changed nets route clean on no layer set"; exit 1; }
	$(PYTHON) eco/metal/splice.py --patched $(METAL_LAYOUT)/patched.def \
	  --routed $(METAL_LAYOUT)/routed_$$(cat $(METAL_LAYOUT)/route_top_layer.txt).def \
	  --nets $(METAL_LAYOUT)/route.nets.txt --out $(METAL_LAYOUT)/final.def
	$(PYTHON) eco/metal/layers.py $(METAL_BASE_DEF) $(METAL_LAYOUT)/final.def | tee $(METAL_LAYOUT)/layers.txt
	touch $@

$(eval $(call metal_stage,4_final,eco/metal/final.tcl,$(METAL_STAMP_3_route),$(METAL_KEY_3_route)))
$(eval $(call metal_stage,5_timing,eco/metal/timing.tcl,$(METAL_STAMP_4_final),$(METAL_KEY_4_final),eco/metal/paths.tcl))

# GDS of the metal-only layout, merged as the base's
METAL_FINAL_DEF := $(METAL_LAYOUT)/final.def
METAL_FINAL_NETLIST := $(METAL_LAYOUT)/final.v
METAL_FINAL_GDS := $(METAL_LAYOUT)/final.gds
METAL_GDS_STAMP := $(METAL_LAYOUT)/final_gds.done.$(call layout_key,flow/gds.py,$(METAL_KEY_4_final))

$(METAL_GDS_STAMP): $(METAL_STAMP_4_final) $(METAL_STAMP_5_timing)
	rm -f $(METAL_LAYOUT)/final_gds.done.*
	$(PYTHON) flow/gds.py $(METAL_FINAL_DEF) $(METAL_FINAL_GDS)
	touch $@

# The patched synthesis for the equivalence check, with each new register
# named as the spare flip-flop that holds it, because the check pairs
# registers by name and a spare keeps its own
METAL_EQUIV_SYNTH := $(METAL_LAYOUT)/pdr.synth.v
METAL_EQUIV_STAMP := $(METAL_LAYOUT)/equiv_synth.done.$(call layout_key,eco/metal/rename.py,$(METAL_KEY_map))

$(METAL_EQUIV_STAMP): $(METAL_STAMP_map)
	rm -f $(METAL_LAYOUT)/equiv_synth.done.*
	$(PYTHON) eco/metal/rename.py $(METAL_SYNTH_NETLIST) $(METAL_LAYOUT)/new_flops.txt $(METAL_EQUIV_SYNTH)
	touch $@

.PHONY: metal metal-paths metal-check
metal: $(METAL_GDS_STAMP) $(METAL_EQUIV_STAMP)

# Slack of the changed registers' paths in the base layout, for the record
metal-paths: $(METAL_STAMP_map)
	@$(call metal_run,base_paths,eco/metal/base_paths.tcl)

# The untouched layers and the spare flops on the clock tree, compared with
# the frozen table of the sign-off configuration
METAL_CONFIG := signoff/pdr_metal.toml

.PHONY: metal-frozen-list
metal-frozen-list: metal
	$(PYTHON) eco/metal/frozen_list.py $(METAL_LAYOUT)/layers.txt $(METAL_LAYOUT)/new_flops.txt --committed $(METAL_CONFIG)

# Equivalence with the patched synthesis and the frozen comparison with the base
metal-check: metal metal-frozen-list
	signoff run $(METAL_CONFIG) -j $(PNR_THREADS) --only equiv,frozen --out $(METAL_BUILD)/signoff_check

# Timing and electrical checks at sign-off's own extraction
.PHONY: metal-timing-check
metal-timing-check: metal
	signoff run $(METAL_CONFIG) -j $(PNR_THREADS) --only slack,electrical --out $(METAL_BUILD)/signoff_timing

CLEAN_DIRS += $(METAL_BUILD)

# Hand-off views of the metal revision, made as the base's are
METAL_VIEWS_DIR := $(METAL_LAYOUT)/views
METAL_VIEWS_STAMP := $(METAL_VIEWS_DIR)/done.$(call layout_key,flow/views.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON),$(METAL_KEY_4_final))

$(METAL_VIEWS_STAMP): $(METAL_GDS_STAMP)
	mkdir -p $(METAL_VIEWS_DIR)
	rm -f $(METAL_VIEWS_DIR)/done.*
	for corner in $(VIEW_SESSIONS); do \
	  echo "metal views: $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DB=$(METAL_LAYOUT)/4_final.odb VIEWS_DIR=$(METAL_VIEWS_DIR) \
	    $(PNR) -log $(METAL_VIEWS_DIR)/views_$$corner.log flow/views.tcl > $(METAL_VIEWS_DIR)/views_$$corner.out 2>&1 \
	    || { tail -20 $(METAL_VIEWS_DIR)/views_$$corner.out; exit 1; }; \
	done
	cp $(METAL_FINAL_GDS) $(METAL_VIEWS_DIR)/pdr.gds
	ls -l $(METAL_VIEWS_DIR)
	touch $@

.PHONY: metal-views
metal-views: $(METAL_VIEWS_STAMP)
views: metal-views

# The project's own scripts on the metal-only revision: the bench and the
# reset check on the patched sources, and on its layout scan shift through
# every chain, the clock tree with the new flops' arrivals and the SLVT share
METAL_SIM_DIR := $(METAL_BUILD)/sim
METAL_SCRIPTS := metal-frozen-list metal-bench metal-scan-shift metal-xcheck metal-xcheck-without-reset metal-clock-tree metal-slvt

.PHONY: metal-signoff metal-signoff-run $(METAL_SCRIPTS)
metal-bench: $(METAL_SRC_STAMP)
	$(MAKE) -C $(METAL_SRC) -f tb/bench.mk bench BUILD=$(abspath $(METAL_BUILD)) \
	  RTL_FILES="$(RTL_FILES)" PYTHON="$(PYTHON)" FLOW_HOME="$(FLOW_HOME)" SHELL="$(SHELL)"

metal-scan-shift: metal $(CELL_MODELS)
	@echo "scan shift: $(METAL_FINAL_NETLIST)"
	@$(call scan_shift,$(METAL_FINAL_NETLIST),$(METAL_BUILD)/scan_shift)

metal-xcheck: $(METAL_SRC_STAMP)
	@$(call sim_run_in,xcheck,+test=xcheck $(SIM_TAGS),$(METAL_SRC),$(METAL_SIM_DIR))

metal-xcheck-without-reset: $(METAL_SRC_STAMP)
	@$(call xcheck_without_reset,$(METAL_SRC),$(METAL_SIM_DIR))

# Arrivals of the new flops and of the status registers that they join, on
# the extracted wires: the database read from the spliced DEF has lost the
# clock nets' rules, and placement estimates then read a skew of 129 ps
METAL_CLOCK_PEERS := u_seq.stat_*/CLK

metal-clock-tree: metal
	@export CLOCK_NAMED="$$(awk '{print $$1 "/CLK"}' $(METAL_LAYOUT)/new_flops.txt)"; \
	  test -n "$$CLOCK_NAMED" || { echo "FAIL  the change names no new flop"; exit 1; }; \
	  export CLOCK_NAMED="$$CLOCK_NAMED $(METAL_CLOCK_PEERS)" CLOCK_SPEF=$(METAL_LAYOUT)/final.spef; \
	  $(call clock_tree,$(METAL_LAYOUT)/4_final.odb,$(CLOCK_DIR)/metal)

metal-slvt: metal
	$(PYTHON) scripts/slvt_share.py $(METAL_FINAL_NETLIST)

# Whole sign-off of the metal-only revision and its own scripts
metal-signoff-run: all metal
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS)

metal-signoff: metal-signoff-run $(METAL_SCRIPTS)

# Picture of the used spares, the changed registers and their nets
METAL_PICTURE := $(METAL_LAYOUT)/metal_cells.png
METAL_PICTURE_MARGIN := 12

.PHONY: metal-picture
metal-picture: metal
	cells="$$(awk '!/^#/ {print $$1}' $(METAL_LAYOUT)/spares_used.txt | tr '\n' ' ') $$(awk '$$2 == "D" && $$1 !~ /^spare_/ {print $$1}' \
	  <(sed -n '/^set metal_connections/,/^}/p' $(METAL_LAYOUT)/change.tcl | tr -d '{}') | tr '\n' ' ')"; \
	area="$$(awk -v margin=$(METAL_PICTURE_MARGIN) 'NR == FNR {if ($$1 !~ /^#/) used[$$1] = 1; next} ($$1 in used) {xs[++n] = $$4 + 0; ys[n] = $$5 + 0} \
	  END {x0 = x1 = xs[1]; y0 = y1 = ys[1]; for (i = 2; i <= n; i++) {if (xs[i] < x0) x0 = xs[i]; if (xs[i] > x1) x1 = xs[i]; \
	  if (ys[i] < y0) y0 = ys[i]; if (ys[i] > y1) y1 = ys[i]} print x0 - margin, y0 - margin, x1 + margin, y1 + margin}' \
	  $(METAL_LAYOUT)/spares_used.txt $(METAL_LAYOUT)/spares.tsv)"; \
	echo "metal picture: $$cells in $$area"; \
	QT_QPA_PLATFORM=offscreen PICTURE=$(METAL_PICTURE) PICTURE_DEF=$(METAL_FINAL_DEF) PICTURE_CELLS="$$cells" PICTURE_AREA="$$area" \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit eco/picture.tcl
