# Hand-off views of each revision

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
STA ?= sta
PYTHON ?= python3

# Corners of the timing views
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
HANDOFF_CORNERS := slow typ fast
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ := $(TYP_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C

# The extraction rules hold one nominal model, so the corners' parasitics are
# the revision's nominal extraction with its capacitance scaled, as sign-off
# scales it. Resistance stays nominal.
SPEF_FACTOR_slow := 1.12
SPEF_FACTOR_typ := 1
SPEF_FACTOR_fast := 0.88

# Largest difference in port slack between the Liberty model at the top
# level and the flat netlist, in ns
MODEL_TOLERANCE := 0.05

# The second stepping and the third revision, as their make files name them
ECO_NAME ?= $(DESIGN)_eco
ECO_FINAL_DIR ?= build/eco/final
ECO_FUNC_SDC ?= eco/func.sdc
FLOOR_NAME ?= $(DESIGN)_floor
FLOOR_LEVEL_DIR ?= build/floor/level

# Runs one step with its log and prints its run time, or the log's end on failure
define handoff_step
@mkdir -p $(dir $(2))
@start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtime.txt; \
  if [ $$status -ne 0 ]; then tail -20 $(2); exit $$status; fi
endef

# Views and read-back checks of one revision
# $(1) key, $(2) design, $(3) folder of its final database, DEF, netlist,
# SPEF and GDS, $(4) functional SDC, $(5) output folder
define handoff_revision
$(1)_OUT := $(5)
$(1)_VIEWS := $(5)/$(2).gds $(5)/$(2).v $(5)/$(2).lef $(5)/$(2).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).spef $(5)/$(2)_$(corner).lib)
$(1)_FIGURES := $(foreach kind,model flat project,$(foreach corner,$(HANDOFF_CORNERS),$(5)/work/check/$(kind)_$(corner).txt))

.PHONY: handoff_$(1) handoff_check_$(1) pin_table_$(1)
handoff_$(1): $$($(1)_VIEWS)

# GDS and netlist as built
$(5)/$(2).gds $(5)/$(2).v: $(5)/%: $(3)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract
$(5)/$(2).lef: $(3)/$(2).odb flow/handoff_lef.tcl
	$$(call handoff_step,lef,$(5)/work/lef.log,THREADS=$(HANDOFF_THREADS) INPUT_DB=$$< OUTPUT_LEF=$$@ $$(PNR_COMMAND) flow/handoff_lef.tcl)

# Parasitics of each corner
$(5)/$(2)_%.spef: $(3)/$(2).spef flow/handoff_spef.py
	$$(call handoff_step,spef_$$*,$(5)/work/spef_$$*.log,$(PYTHON) flow/handoff_spef.py $$< $$@ --factor $$(SPEF_FACTOR_$$*) --rules $(RCX_RULES) --corner $$*)

# Constraints with the budgets' reference register written out
$(5)/$(2).sdc: $(3)/$(2).odb $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).spef) $(wildcard $(dir $(4))*.sdc) flow/handoff_sdc.tcl
	$$(call handoff_step,sdc,$(5)/work/sdc.log,THREADS=$(HANDOFF_THREADS) INPUT_DB=$$< SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  SPEF_STEM=$(5)/$(2) SDC=$(4) OUTPUT_SDC=$$@ OUTPUT_ARRIVALS=$(5)/work/mean_arrival.tcl $$(PNR_COMMAND) flow/handoff_sdc.tcl)

# Liberty model of each corner, in a session of its own
$(5)/$(2)_%.lib: $(3)/$(2).odb $(5)/$(2)_%.spef $(5)/$(2).sdc flow/handoff_liberty.tcl
	$$(call handoff_step,liberty_$$*,$(5)/work/liberty_$$*.log,THREADS=$(HANDOFF_THREADS) INPUT_DB=$$< CORNER_LIBS="$$(CORNER_LIBS_$$*)" \
	  INPUT_SPEF=$(5)/$(2)_$$*.spef INPUT_SDC=$(5)/$(2).sdc MODEL_SDC=$(5)/work/model_$$*.sdc OUTPUT_LIB=$$@ \
	  LIBRARY_NAME=$(2)_$$(CORNER_NAME_$$*) $$(PNR_COMMAND) flow/handoff_liberty.tcl)

# Read-back: LEF and Liberty against the DEF, which also writes the top level
$(5)/work/check/top.v: $$($(1)_VIEWS) $(3)/$(2).def flow/handoff_check_views.tcl
	$$(call handoff_step,check_views,$(5)/work/check/views.log,TECH_LEF=$(TECH_LEF) VIEW_LEF=$(5)/$(2).lef \
	  VIEW_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).lib)" INPUT_DEF=$(3)/$(2).def OUTPUT_TOP=$$@ \
	  $$(OPENROAD) -no_init -exit flow/handoff_check_views.tcl)

# Read-back: the top level with the Liberty model, budgets moved to the
# pins, against the flat netlist
$(5)/work/check/model_%.txt: $(5)/work/check/top.v $(5)/$(2)_%.lib $(5)/$(2).sdc $(5)/work/check/flat_%.txt flow/handoff_check_timing.tcl
	$$(call handoff_step,check_model_$$*,$(5)/work/check/model_$$*.log,THREADS=$(HANDOFF_THREADS) CORNER=$$* LABEL=model \
	  CORNER_LIBS="$(5)/$(2)_$$*.lib $$(CORNER_LIBS_$$*)" NETLIST=$$< ARRIVALS=$(5)/work/mean_arrival.tcl \
	  SDC=$(5)/$(2).sdc COMPARE=$(5)/work/check/flat_$$*.txt TOLERANCE=$(MODEL_TOLERANCE) FIGURES=$$@ WORK_DIR=$(5)/work/check \
	  $(STA) -no_init -exit flow/handoff_check_timing.tcl)
	@grep difference $(5)/work/check/model_$$*.log

# Read-back: the netlist and parasitics with the hand-off SDC, and for
# comparison with the revision's own constraints
$(5)/work/check/flat_%.txt: $(3)/$(2).v $(5)/$(2)_%.spef $(5)/$(2).sdc flow/handoff_check_timing.tcl
	$$(call handoff_step,check_flat_$$*,$(5)/work/check/flat_$$*.log,THREADS=$(HANDOFF_THREADS) CORNER=$$* LABEL=flat \
	  CORNER_LIBS="$$(CORNER_LIBS_$$*)" NETLIST=$(3)/$(2).v SPEF=$(5)/$(2)_$$*.spef \
	  SDC=$(5)/$(2).sdc FIGURES=$$@ WORK_DIR=$(5)/work/check $(STA) -no_init -exit flow/handoff_check_timing.tcl)
$(5)/work/check/project_%.txt: $(3)/$(2).v $(5)/$(2)_%.spef $(wildcard $(dir $(4))*.sdc) flow/handoff_check_timing.tcl
	$$(call handoff_step,check_project_$$*,$(5)/work/check/project_$$*.log,THREADS=$(HANDOFF_THREADS) CORNER=$$* LABEL=project \
	  CORNER_LIBS="$$(CORNER_LIBS_$$*)" NETLIST=$(3)/$(2).v SPEF=$(5)/$(2)_$$*.spef \
	  SDC=$(4) FIGURES=$$@ WORK_DIR=$(5)/work/check $(STA) -no_init -exit flow/handoff_check_timing.tcl)

handoff_check_$(1): $(5)/work/check/top.v $$($(1)_FIGURES)
	@grep -hE "^(DEF|LEF|Liberty|Views)" $(5)/work/check/views.log
	@echo "Worst slack in ns, with the constraints' derates and without (nominal):"
	@cat $$($(1)_FIGURES) | column -t

# Pin table, committed
pin_table_$(1): runs/pins_$(2).rst
runs/pins_$(2).rst: $(3)/$(2).def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $$< $$@
endef

$(eval $(call handoff_revision,base,$(DESIGN),$(FINAL_DIR),$(FUNC_SDC),$(HANDOFF_DIR)/$(DESIGN)))
$(eval $(call handoff_revision,eco,$(ECO_NAME),$(ECO_FINAL_DIR),$(ECO_FUNC_SDC),$(HANDOFF_DIR)/$(ECO_NAME)))
$(eval $(call handoff_revision,floor,$(FLOOR_NAME),$(FLOOR_LEVEL_DIR),$(ECO_FUNC_SDC),$(HANDOFF_DIR)/$(FLOOR_NAME)))

# Every revision, each built first where it is not
HANDOFF_REVISIONS := base eco floor
.PHONY: handoff handoff_check handoff_check_bad pin_tables
handoff: $(addprefix handoff_,$(HANDOFF_REVISIONS))
handoff_check: $(addprefix handoff_check_,$(HANDOFF_REVISIONS))
pin_tables: $(addprefix pin_table_,$(HANDOFF_REVISIONS))

# The read-back checks must reject a truncated LEF, a truncated Liberty
# model and an SDC that names a missing port
BAD_DIR := $(base_OUT)/work/bad
handoff_check_bad: handoff_check_base
	@mkdir -p $(BAD_DIR)
	@head -n $$(( $$(wc -l < $(base_OUT)/$(DESIGN).lef) / 2 )) $(base_OUT)/$(DESIGN).lef > $(BAD_DIR)/$(DESIGN).lef
	@head -n $$(( $$(wc -l < $(base_OUT)/$(DESIGN)_slow.lib) / 2 )) $(base_OUT)/$(DESIGN)_slow.lib > $(BAD_DIR)/$(DESIGN)_slow.lib
	@{ cat $(base_OUT)/$(DESIGN).sdc; echo "set_input_delay -clock clk -max 3.3 [get_ports pix_stall]"; } > $(BAD_DIR)/$(DESIGN).sdc
	@for case in lef liberty; do \
	  lef=$(base_OUT)/$(DESIGN).lef; lib=$(base_OUT)/$(DESIGN)_slow.lib; \
	  if [ $$case = lef ]; then lef=$(BAD_DIR)/$(DESIGN).lef; else lib=$(BAD_DIR)/$(DESIGN)_slow.lib; fi; \
	  if TECH_LEF=$(TECH_LEF) VIEW_LEF=$$lef VIEW_LIBS=$$lib INPUT_DEF=$(FINAL_DIR)/$(DESIGN).def OUTPUT_TOP=$(BAD_DIR)/top.v \
	    $(OPENROAD) -no_init -exit flow/handoff_check_views.tcl > $(BAD_DIR)/$$case.log 2>&1; then \
	    echo "the views check passed a truncated $$case file"; exit 1; fi; \
	  grep -m2 -E "FAIL|Error" $(BAD_DIR)/$$case.log; \
	  echo "the views check rejected the truncated $$case file, as it must"; done
	@if THREADS=$(HANDOFF_THREADS) CORNER=slow LABEL=flat CORNER_LIBS="$(SLOW_LIBS)" NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	  SPEF=$(base_OUT)/$(DESIGN)_slow.spef SDC=$(BAD_DIR)/$(DESIGN).sdc FIGURES=$(BAD_DIR)/flat_slow.txt WORK_DIR=$(BAD_DIR) \
	  $(STA) -no_init -exit flow/handoff_check_timing.tcl > $(BAD_DIR)/sdc.log 2>&1; then \
	  echo "the SDC check passed an SDC that names a missing port"; exit 1; fi
	@grep -m2 -E "Warning|FAIL" $(BAD_DIR)/sdc.log
	@echo "the SDC check rejected the SDC that names a missing port, as it must"
