# Layout stages, from the synthesized netlist to the placed design

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl constraints/func.sdc constraints/environment.sdc tools/tools.mk
PIN_ORDER := doc/pin_order.txt
PICTURE := doc/images/pdr_placed.png
OPENROAD ?= openroad
MAGICK ?= magick

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR PIN_ORDER
export NETLIST := $(SYNTH_NETLIST)
export FUNC_SDC := constraints/func.sdc
export LAYOUT_THREADS := $(PNR_THREADS)

# Key each stage by its script, the shared settings and the key of the stage before
layout_key = $(shell echo '$(2)' '$(call hash,$(1))' | sha256sum | cut -c1-16)

define layout_stage
LAYOUT_KEY_$(1) := $$(call layout_key,$(2) $$(LAYOUT_COMMON),$(4))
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
$(eval $(call layout_stage,6_place,flow/place.tcl,$(LAYOUT_STAMP_5_pins),$(LAYOUT_KEY_5_pins)))
$(eval $(call layout_stage,7_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_STAMP_6_place),$(LAYOUT_KEY_6_place)))
$(eval $(call layout_stage,8_repair,flow/repair.tcl,$(LAYOUT_STAMP_7_scan_stitch),$(LAYOUT_KEY_7_scan_stitch)))
$(eval $(call layout_stage,9_report,flow/report.tcl,$(LAYOUT_STAMP_8_repair),$(LAYOUT_KEY_8_repair)))

# Placed design, for equivalence and early sign-off
PLACE_STAMP := $(LAYOUT_STAMP_9_report)
PLACE_DEF := $(LAYOUT_DIR)/placed.def
PLACE_NETLIST := $(LAYOUT_DIR)/placed.v

.PHONY: floorplan place floorplan-check layout-picture
floorplan: $(LAYOUT_STAMP_5_pins)
place: $(PLACE_STAMP)

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(PLACE_STAMP)
	$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

# Draw the placed design for the README
layout-picture: $(PLACE_STAMP)
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/placed_full.png $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl
	$(MAGICK) $(LAYOUT_DIR)/placed_full.png -resize 800x -colors 32 -strip $(PICTURE)

CLEAN_DIRS += $(LAYOUT_DIR)
