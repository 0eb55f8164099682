# Tool commands of the flow: gatesyn for synthesis, laypnr for layout

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)

# Synthesis reads its settings from the environment
SYNTH_COMMAND = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
  SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_SOURCES="$(RTL_SOURCES)" \
  $(SYNTH_TOOL) tools/synth.tcl

# An ECO's functional patch, synthesized alone with the block's cells
PATCH_SYNTH_COMMAND = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEF)" \
  PATCH_TOP=$(PATCH_TOP) PATCH_SOURCES="$(PATCH_SOURCES)" PATCH_SDC=$(PATCH_SDC) PATCH_REPORTS=$(@D) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" PATCH_NETLIST=$@ $(SYNTH_TOOL) tools/synth_patch.tcl

# A layout stage is one flow script in batch mode
PNR_COMMAND = $(PNR_TOOL) -exit

# Equivalence of a netlist with the RTL, by eqcheck
EQUIVALENCE_COMMAND = tools/equivalence.sh

# The flow's own tools must be installed
tool-check:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done
