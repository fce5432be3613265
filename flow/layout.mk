# Layout stages, from the synthesized netlist to GDS and the hand-off views

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILES) tools/tools.mk $(GRADE_SETTINGS)
# The 1.05 GHz grade writes the pin order into doc/; another grade writes its
# own beside its layout, and its floorplan check holds it to doc/'s
PIN_ORDER := $(if $(GRADE),$(BUILD)/layout/pin_order.txt,doc/pin_order.txt)
PICTURE := doc/images/pdr$(if $(GRADE),_$(GRADE))_placed.png
OPENROAD ?= openroad
MAGICK ?= magick

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR PIN_ORDER
export NETLIST := $(SYNTH_NETLIST)
export FUNC_SDC := $(FUNC_SDC_FILE)
export LAYOUT_THREADS := $(PNR_THREADS)

# Key each stage by its script, the shared settings and the key of the stage before
layout_key = $(shell echo '$(2)' '$(call hash,$(1))' | sha256sum | cut -c1-16)

define layout_stage
LAYOUT_KEY_$(1) := $$(call layout_key,$(2) $(5) $$(LAYOUT_COMMON),$(4))
LAYOUT_STAMP_$(1) := $$(LAYOUT_DIR)/$(1).done.$$(LAYOUT_KEY_$(1))

$$(LAYOUT_STAMP_$(1)): $(3)
	mkdir -p $$(LAYOUT_DIR)
	rm -f $$(LAYOUT_DIR)/$(1).done.*
	@echo "layout: $(1)"
	/usr/bin/time -f "layout: $(1) took %e s" $$(PNR) -log $$(LAYOUT_DIR)/$(1).log $(2) > $$(LAYOUT_DIR)/$(1).out 2>&1 || { tail -20 $$(LAYOUT_DIR)/$(1).out; exit 1; }
	tail -1 $$(LAYOUT_DIR)/$(1).out
	touch $$@
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_STAMP),$(SYNTH_KEY)))
$(eval $(call layout_stage,2_scan_swap,flow/scan_swap.tcl,$(LAYOUT_STAMP_1_floorplan),$(LAYOUT_KEY_1_floorplan)))
$(eval $(call layout_stage,3_macros,flow/macros.tcl,$(LAYOUT_STAMP_2_scan_swap),$(LAYOUT_KEY_2_scan_swap)))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,$(LAYOUT_STAMP_3_macros),$(LAYOUT_KEY_3_macros)))
$(eval $(call layout_stage,5_pins,flow/pins.tcl,$(LAYOUT_STAMP_4_pdn),$(LAYOUT_KEY_4_pdn)))
$(eval $(call layout_stage,6_place,flow/place.tcl,$(LAYOUT_STAMP_5_pins),$(LAYOUT_KEY_5_pins),flow/spares.tcl))
$(eval $(call layout_stage,7_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_STAMP_6_place),$(LAYOUT_KEY_6_place)))
$(eval $(call layout_stage,8_repair,flow/repair.tcl,$(LAYOUT_STAMP_7_scan_stitch),$(LAYOUT_KEY_7_scan_stitch)))
$(eval $(call layout_stage,9_report,flow/report.tcl,$(LAYOUT_STAMP_8_repair),$(LAYOUT_KEY_8_repair)))

ROUTE_COMMON := flow/scenes.tcl flow/route_settings.tcl flow/extract.tcl tools/layout.tcl constraints/shift.sdc
$(eval $(call layout_stage,10_cts,flow/cts.tcl,$(LAYOUT_STAMP_9_report),$(LAYOUT_KEY_9_report),$(ROUTE_COMMON)))
$(eval $(call layout_stage,11_grt,flow/global_route.tcl,$(LAYOUT_STAMP_10_cts),$(LAYOUT_KEY_10_cts),$(ROUTE_COMMON)))
$(eval $(call layout_stage,12_route,flow/route.tcl,$(LAYOUT_STAMP_11_grt),$(LAYOUT_KEY_11_grt),$(ROUTE_COMMON)))
$(eval $(call layout_stage,13_post_route,flow/post_route.tcl,$(LAYOUT_STAMP_12_route),$(LAYOUT_KEY_12_route),$(ROUTE_COMMON)))
$(eval $(call layout_stage,14_final,flow/final.tcl,$(LAYOUT_STAMP_13_post_route),$(LAYOUT_KEY_13_post_route),$(ROUTE_COMMON)))

# Placed design, for equivalence and early sign-off
PLACE_STAMP := $(LAYOUT_STAMP_9_report)
PLACE_DEF := $(LAYOUT_DIR)/placed.def
PLACE_NETLIST := $(LAYOUT_DIR)/placed.v

.PHONY: floorplan place floorplan-check layout-picture layout views bumps routed-picture
floorplan: $(LAYOUT_STAMP_5_pins)
place: $(PLACE_STAMP)

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(PLACE_STAMP)
	$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl
	$(if $(GRADE),cmp doc/pin_order.txt $(PIN_ORDER) && echo "pin order: the same as doc/pin_order.txt")

# Draw the placed design for the README
layout-picture: $(PLACE_STAMP)
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/placed_full.png $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(MAGICK) $(LAYOUT_DIR)/placed_full.png -resize 800x -colors 32 -strip $(PICTURE)

# Final layout: DEF, netlist and the GDS merged from the kit's cells. The
# macros ship no layout and stay empty in the GDS.
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_STAMP := $(LAYOUT_DIR)/final_gds.done.$(call layout_key,flow/gds.py,$(LAYOUT_KEY_14_final))
export GDS_ALLOW_EMPTY := fake*

$(FINAL_STAMP): $(LAYOUT_STAMP_14_final)
	rm -f $(LAYOUT_DIR)/final_gds.done.*
	$(PYTHON) flow/gds.py $(FINAL_DEF) $(FINAL_GDS)
	touch $@

layout: $(FINAL_STAMP)

# Routed database for the clock tree check
CTS_DB := $(LAYOUT_DIR)/14_final.odb
CTS_STAMP := $(LAYOUT_STAMP_14_final)

# Hand-off views: each corner's timing view, and each mode's constraints, in a
# session of its own
VIEW_SESSIONS := ss tt ff func shift
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_STAMP := $(VIEWS_DIR)/done.$(call layout_key,flow/views.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON),$(LAYOUT_KEY_14_final))

$(VIEWS_STAMP): $(FINAL_STAMP)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/done.*
	for corner in $(VIEW_SESSIONS); do \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner $(PNR) -log $(VIEWS_DIR)/views_$$corner.log flow/views.tcl > $(VIEWS_DIR)/views_$$corner.out 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.out; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/pdr.gds
	ls -l $(VIEWS_DIR)
	touch $@

views: $(VIEWS_STAMP)

# Print the bump feed points for the sign-off configuration's [power] table
bumps: $(LAYOUT_STAMP_14_final)
	$(PNR) flow/bumps.tcl

# Draw the routed design for the README
ROUTED_PICTURE := doc/images/pdr$(if $(GRADE),_$(GRADE))_routed.png
routed-picture: $(LAYOUT_STAMP_14_final)
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/routed_full.png PICTURE_DEF=$(FINAL_DEF) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(MAGICK) $(LAYOUT_DIR)/routed_full.png -resize 800x -colors 32 -strip $(ROUTED_PICTURE)

CLEAN_DIRS += $(LAYOUT_DIR)

# Measure the staging control wires, the grant paths and the free sites near
# the arbiters on one stage's database (11_grt or later)
WIRES_STAGE ?= 14_final
.PHONY: staging-wires
staging-wires:
	STAGE=$(WIRES_STAGE) $(PNR) scripts/staging_wires.tcl

# Draw the spare cell clusters over the die, with every other cell left out
SPARE_PICTURE := doc/images/pdr$(if $(GRADE),_$(GRADE))_spares.png
.PHONY: spare-picture
spare-picture: $(FINAL_STAMP)
	mkdir -p $(dir $(SPARE_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/spares_full.png PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_CELLS='spare_*' PICTURE_AREA='0 0 410.4 166.59' \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit eco/picture.tcl
	$(MAGICK) $(LAYOUT_DIR)/spares_full.png -resize 800x -colors 32 -strip $(SPARE_PICTURE)
