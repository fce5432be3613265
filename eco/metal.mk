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
