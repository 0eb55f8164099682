# Third revision: threshold floors as a functional ECO on the second stepping

FLOOR_NAME := $(DESIGN)_floor
FLOOR_DIR ?= build/floor
FLOOR_FINAL_DIR := $(FLOOR_DIR)/final
FLOOR_SRC := $(FLOOR_DIR)/src
FLOOR_THREADS ?= 4
FLOOR_CLOCK_FANOUT := 8
FLOOR_CLOCK_ADDED := 1
export FLOOR_CLOCK_FANOUT FLOOR_CLOCK_ADDED
FLOOR_PATCHES := eco/floor/rtl.patch eco/floor/tb.patch eco/floor/model.patch
FLOOR_BASE_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv model/*.py))
FLOOR_RTL := $(addprefix $(FLOOR_SRC)/,$(RTL_SOURCES))
FLOOR_SYNTH_DIR := $(FLOOR_DIR)/synth
FLOOR_SYNTH := $(FLOOR_SYNTH_DIR)/$(DESIGN).v
FLOOR_PATCH_NETLIST := $(FLOOR_DIR)/patch/floor_patch.v
FLOOR_START_DB := $(ECO_FINAL_DIR)/$(ECO_NAME).odb
FLOOR_STAGE_DB = $(FLOOR_DIR)/$(1)/$(DESIGN).odb
FLOOR_SCRIPTS := $(LAYOUT_SCRIPTS) eco/changes.tcl
FLOOR_STAGE = THREADS=$(FLOOR_THREADS) SDC=$(ECO_FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND)

.PHONY: floor_sources floor_synth floor_patch floor floor_place floor_route floor_final floor_timing floor_routed_timing floor_gds \
  floor_own_checks floor_check_routed floor_simulation_checks floor_equivalence floor_equivalence_bad floor_signoff floor_function floor_clean

# Patched copy of the RTL, bench and model, with the revision's cases
floor_sources: $(FLOOR_SRC)/sources.done
$(FLOOR_SRC)/inputs.sha256: FORCE
	$(call fingerprint,$(FLOOR_BASE_SOURCES) $(FLOOR_PATCHES),,)
# The memory test's and the vote cache's units and the bench's files for
# them stay out of the copies; only the 512x16 derivative's revisions that
# use them take them
$(FLOOR_SRC)/sources.done: $(FLOOR_SRC)/inputs.sha256
	rm -rf $(FLOOR_SRC)/rtl $(FLOOR_SRC)/tb $(FLOOR_SRC)/model $(FLOOR_SRC)/tests $@
	mkdir -p $(FLOOR_SRC)/tests
	cp -r rtl tb model $(FLOOR_SRC)/
	rm -rf $(FLOOR_SRC)/rtl/mbist $(FLOOR_SRC)/tb/mbist $(FLOOR_SRC)/rtl/lp $(FLOOR_SRC)/tb/lp
	for patch in $(FLOOR_PATCHES); do patch -p1 -s -d $(FLOOR_SRC) < $$patch || exit 1; done
	python3 $(FLOOR_SRC)/model/make_cases.py $(FLOOR_SRC)/tests/cases > $(FLOOR_SRC)/cases.log
	@cat $(FLOOR_SRC)/cases.log
	touch $@
$(FLOOR_RTL): $(FLOOR_SRC)/sources.done

# Synthesis of the patched RTL, the netlist that sign-off compares with it
floor_synth: $(FLOOR_SYNTH)
$(FLOOR_SYNTH_DIR)/inputs.sha256: $(FLOOR_SRC)/sources.done FORCE
	$(call fingerprint,$(KIT_FILES) $(FLOOR_RTL) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS),$(SYNTH_VERSION))
$(FLOOR_SYNTH): SYNTH_DIR := $(FLOOR_SYNTH_DIR)
$(FLOOR_SYNTH): SYNTH_NETLIST := $(FLOOR_SYNTH)
$(FLOOR_SYNTH): RTL_SOURCES := $(FLOOR_RTL)
$(FLOOR_SYNTH): $(FLOOR_SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(SYNTH_COMMAND))
	@cat $(FLOOR_SYNTH_DIR)/counts.rpt

# The functional patch alone, in the block's cells
floor_patch: $(FLOOR_PATCH_NETLIST)
$(FLOOR_DIR)/patch/inputs.sha256: FORCE
	$(call fingerprint,$(KIT_FILES) eco/floor/patch.sv eco/floor/patch.sdc tools/synth_patch.tcl tools/tools.mk,SYNTH_DONT_USE SYNTH_EFFORT,$(SYNTH_VERSION))
$(FLOOR_PATCH_NETLIST): PATCH_TOP := floor_patch
$(FLOOR_PATCH_NETLIST): PATCH_SOURCES := eco/floor/patch.sv
$(FLOOR_PATCH_NETLIST): PATCH_SDC := eco/floor/patch.sdc
$(FLOOR_PATCH_NETLIST): $(FLOOR_DIR)/patch/inputs.sha256
	$(call run_stage,patch,$(PATCH_SYNTH_COMMAND))

# Patch cells placed and connected, new flops on clock leaves and in a chain
floor_place: $(call FLOOR_STAGE_DB,place)
$(FLOOR_DIR)/place/inputs.sha256: $(FLOOR_START_DB) $(FLOOR_PATCH_NETLIST) $(FLOOR_SYNTH) FORCE
	$(call fingerprint,$(KIT_FILES) $(FLOOR_START_DB) $(FLOOR_PATCH_NETLIST) $(FLOOR_SYNTH) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(FLOOR_SCRIPTS) eco/floor/place.tcl,FLOOR_CLOCK_FANOUT FLOOR_CLOCK_ADDED SIGNAL_LAYERS,$(PNR_VERSION))
$(call FLOOR_STAGE_DB,place): $(FLOOR_DIR)/place/inputs.sha256
	$(call run_stage,place,INPUT_DB=$(FLOOR_START_DB) PATCH_NETLIST=$(FLOOR_PATCH_NETLIST) REVISION_NETLIST=$(FLOOR_SYNTH) \
	  $(FLOOR_STAGE) eco/floor/place.tcl)
	@cat $(@D)/changes.rpt | head -1; cat $(@D)/placed.rpt
$(FLOOR_DIR)/place/base_cells.tsv: $(call FLOOR_STAGE_DB,place)

# Routing of the new and changed nets
floor_route: $(call FLOOR_STAGE_DB,route)
$(FLOOR_DIR)/route/inputs.sha256: $(call FLOOR_STAGE_DB,place) FORCE
	$(call fingerprint,$(KIT_FILES) $(call FLOOR_STAGE_DB,place) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(FLOOR_SCRIPTS) eco/route.tcl,$(ROUTE_SETTINGS),$(PNR_VERSION))
$(call FLOOR_STAGE_DB,route): $(FLOOR_DIR)/route/inputs.sha256
	$(call run_stage,route,INPUT_DB=$(call FLOOR_STAGE_DB,place) $(FLOOR_STAGE) eco/route.tcl)
	@grep -h "Antenna violations" $(@D)/route.log

# Repair rounds on extracted parasitics
floor: $(call FLOOR_STAGE_DB,repair)
$(FLOOR_DIR)/repair/inputs.sha256: $(call FLOOR_STAGE_DB,route) FORCE
	$(call fingerprint,$(KIT_FILES) $(call FLOOR_STAGE_DB,route) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(FLOOR_SCRIPTS) eco/repair.tcl,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) RCX_RULES,$(PNR_VERSION))
$(call FLOOR_STAGE_DB,repair): $(FLOOR_DIR)/repair/inputs.sha256
	$(call run_stage,repair,INPUT_DB=$(call FLOOR_STAGE_DB,route) $(FLOOR_STAGE) eco/repair.tcl)
	@grep -h "ECO rounds" $(@D)/repair.log; cat $(@D)/before.rpt

# Fill, checks, changes against the second stepping, and the hand-off files
$(FLOOR_DIR)/finish/inputs.sha256: $(call FLOOR_STAGE_DB,repair) $(FLOOR_DIR)/place/base_cells.tsv FORCE
	$(call fingerprint,$(KIT_FILES) $(call FLOOR_STAGE_DB,repair) $(FLOOR_DIR)/place/base_cells.tsv $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(FLOOR_SCRIPTS) eco/finish.tcl,$(FINISH_SETTINGS),$(PNR_VERSION))
$(call FLOOR_STAGE_DB,finish): $(FLOOR_DIR)/finish/inputs.sha256
	$(call run_stage,finish,INPUT_DB=$(call FLOOR_STAGE_DB,repair) BASE_CELLS=$(FLOOR_DIR)/place/base_cells.tsv \
	  OUTPUT_NETLIST=$(@D)/$(DESIGN).v OUTPUT_SPEF=$(@D)/$(DESIGN).spef $(FLOOR_STAGE) eco/finish.tcl)
	@cat $(@D)/changes.rpt | head -1; cat $(@D)/utilization.rpt

# Timing of the finished revision in each mode, and paths through the patch
floor_timing: $(FLOOR_DIR)/timing_func/timing.rpt $(FLOOR_DIR)/timing_shift/timing.rpt
$(FLOOR_DIR)/timing_%/timing.rpt: $(call FLOOR_STAGE_DB,finish) eco/floor/report.tcl eco/%.sdc $(ECO_COMMON_SDC)
	@mkdir -p $(@D)
	$(call run_stage,report,THREADS=$(FLOOR_THREADS) INPUT_DB=$< INPUT_SPEF=$(<D)/$(DESIGN).spef SDC=eco/$*.sdc MODE=$* \
	  REPORT_DIR=$(@D) $(PNR_COMMAND) eco/floor/report.tcl)
	@cat $@

# The same reports on the routed revision before repair, from the repair
# stage's first extraction
floor_routed_timing: $(FLOOR_DIR)/routed_func/timing.rpt
$(FLOOR_DIR)/routed_func/timing.rpt: $(call FLOOR_STAGE_DB,repair) eco/floor/report.tcl $(ECO_FUNC_SDC) $(ECO_COMMON_SDC)
	@mkdir -p $(@D)
	$(call run_stage,report,THREADS=$(FLOOR_THREADS) INPUT_DB=$(call FLOOR_STAGE_DB,route) INPUT_SPEF=$(FLOOR_DIR)/repair/before.spef \
	  SDC=$(ECO_FUNC_SDC) MODE=func REPORT_DIR=$(@D) $(PNR_COMMAND) eco/floor/report.tcl)
	@cat $@

# Final database, DEF, netlist and parasitics as sign-off reads them
FLOOR_FINAL_FILES := $(addprefix $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).,odb def v spef)
floor_final: $(FLOOR_FINAL_FILES) floor_timing floor_routed_timing
$(FLOOR_FINAL_FILES): $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).%: $(call FLOOR_STAGE_DB,finish)
	@mkdir -p $(@D)
	cp $(FLOOR_DIR)/finish/$(DESIGN).$* $@

# GDS, streamed from the final DEF as the other revisions' are
floor_gds: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).gds
$(FLOOR_DIR)/gds/inputs.sha256: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).def FORCE
	$(call fingerprint,$(FLOOR_FINAL_DIR)/$(FLOOR_NAME).def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(KLAYOUT_TECH) flow/gds.py,KLAYOUT_TECH CELL_GDS,$(KLAYOUT_VERSION))
$(FLOOR_DIR)/gds/$(FLOOR_NAME).gds: $(FLOOR_DIR)/gds/inputs.sha256
	$(call run_stage,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd def_file=$(FLOOR_FINAL_DIR)/$(FLOOR_NAME).def -rd gds_file=$@)
	@tail -2 $(@D)/gds.log
$(FLOOR_FINAL_DIR)/$(FLOOR_NAME).gds: $(FLOOR_DIR)/gds/$(FLOOR_NAME).gds
	cp $< $@

# Picture of the routed revision, fill left out, committed under runs/
runs/routed_floor.png: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).def flow/routed_picture.py
	$(KLAYOUT) -zz -r flow/routed_picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ -rd width=900 > $(FLOOR_DIR)/picture.log 2>&1

# The project's own checks on the routed revision: floorplan and scan
# targets, scan shift through every chain, leaving test mode, four states,
# and the final netlist against the patched RTL
floor_own_checks: floor_check_routed floor_simulation_checks floor_equivalence

floor_check_routed: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).def
	INPUT_DEF=$< PIN_PLAN=eco $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

floor_simulation_checks: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).v
	$(MAKE) --no-print-directory scan_check scan_exit_check four_state_check FINAL_NETLIST=$< CHECKS_DIR=$(FLOOR_DIR)/simchecks

floor_equivalence: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).v $(FLOOR_SYNTH)
	RTL_SOURCES="$(FLOOR_RTL)" SYNTH_DIR=$(FLOOR_SYNTH_DIR) $(EQUIVALENCE_COMMAND) $< $(FLOOR_DIR)/equivalence

# Bench, mutants and coverage of the patched RTL, as CI runs them
FLOOR_FUNCTION_OUT ?= build/signoff/$(FLOOR_NAME)_function
floor_function: $(FLOOR_SRC)/sources.done
	signoff run signoff/$(FLOOR_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(FLOOR_FUNCTION_OUT)

# Whole sign-off of the revision
FLOOR_SIGNOFF_OUT ?= build/signoff/$(FLOOR_NAME)
floor_signoff: floor_final floor_gds runs/routed_floor.png floor_own_checks $(FLOOR_SRC)/sources.done $(FLOOR_SYNTH) $(ECO_FINAL_DIR)/$(ECO_NAME).def
	@mkdir -p $(dir $(FLOOR_SIGNOFF_OUT))
	@echo "sign-off of $(FLOOR_NAME): running, log in $(FLOOR_SIGNOFF_OUT).log"
	@signoff run signoff/$(FLOOR_NAME).toml --out $(FLOOR_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(FLOOR_SIGNOFF_OUT).log 2>&1; status=$$?; cat $(FLOOR_SIGNOFF_OUT).log; exit $$status

floor_clean:
	rm -rf $(FLOOR_DIR)/place $(FLOOR_DIR)/route $(FLOOR_DIR)/repair $(FLOOR_DIR)/finish $(FLOOR_DIR)/timing_func \
	  $(FLOOR_DIR)/timing_shift $(FLOOR_DIR)/gds $(FLOOR_FINAL_DIR)

# The same proof must reject a copy of the netlist with one patch gate, a
# NAND, made a NOR
floor_equivalence_bad: $(FLOOR_FINAL_DIR)/$(FLOOR_NAME).v $(FLOOR_SYNTH)
	@mkdir -p $(FLOOR_DIR)/equivalence_bad
	@sed '0,/sg13g2_nand2_1 \\u_floor\./s//sg13g2_nor2_1 \\u_floor./' $< > $(FLOOR_DIR)/equivalence_bad/$(FLOOR_NAME).v
	@! cmp -s $< $(FLOOR_DIR)/equivalence_bad/$(FLOOR_NAME).v || { echo "no patch NAND gate to change"; exit 1; }
	@if RTL_SOURCES="$(FLOOR_RTL)" SYNTH_DIR=$(FLOOR_SYNTH_DIR) $(EQUIVALENCE_COMMAND) $(FLOOR_DIR)/equivalence_bad/$(FLOOR_NAME).v \
	  $(FLOOR_DIR)/equivalence_bad/proof > $(FLOOR_DIR)/equivalence_bad/proof.log 2>&1; then \
	  echo "equivalence passed a netlist with a changed patch gate"; exit 1; fi
	@grep -m1 "Verdict" $(FLOOR_DIR)/equivalence_bad/proof.log | cut -c1-200
	@echo "equivalence rejected the changed patch gate, as it must"
