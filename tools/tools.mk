# Tool calls

# Versions, for the records
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# Synthesis: $(call synthesize,OUT_DIR[,TAGS])
SYNTH_THREADS ?= 4
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk
synthesize = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) $(2)

# Layout: $(PNR) SCRIPT runs an OpenROAD Tcl script in batch
PNR_THREADS ?= 4
PNR_EXE := $(or $(shell command -v laypnr),laypnr)
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Equivalence: $(call prove_equal,NETLIST,OUT_DIR[,STAGES_DIR])
EQUIV_THREADS ?= 4
EQUIV_SCRIPTS := tools/equiv.sh tools/drop_port.py tools/tools.mk
# (the copy under SRC proves against a grade's patched sources)
prove_equal = EQUIV_THREADS=$(EQUIV_THREADS) $(SRC)/tools/equiv.sh $(1) $(2) $(3)

# Spare mapping: $(call map_to_spares,MODULE,NETLIST,CELLS) maps a small
# change onto the given cell types alone
SPARE_MAP_SCRIPTS := tools/spare_map.tcl tools/tools.mk
map_to_spares = gatesyn tools/spare_map.tcl $(1) $(2) $(3)
