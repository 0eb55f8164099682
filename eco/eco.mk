# Second stepping: the pin ECO on the routed base database

ECO_DIR ?= build/eco
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_NAME := $(DESIGN)_eco
ECO_THREADS ?= 4
ECO_BASE_DB := $(FINAL_DIR)/$(DESIGN).odb
ECO_STAGE_DB = $(ECO_DIR)/$(1)/$(DESIGN).odb
ECO_FUNC_SDC := eco/func.sdc
ECO_SHIFT_SDC := eco/shift.sdc
ECO_COMMON_SDC := eco/common.sdc
ECO_SCRIPTS := $(LAYOUT_SCRIPTS) eco/changes.tcl
ECO_STAGE = THREADS=$(ECO_THREADS) SDC=$(ECO_FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND)

# Repeaters on the moved bus
# The long nets run on Metal3 to Metal5, where the wire costs little next to
# the repeater: in 400 um steps of sg13g2_buf_4 each cell took 0.2 ns and
# its wire 5 ps. Strong repeaters far apart are faster.
ECO_REPEATER := sg13g2_buf_8
ECO_REPEATER_SPACING := 1000
ECO_SETTINGS := ECO_REPEATER ECO_REPEATER_SPACING ANTENNA_DIODE TRACK_PITCH_X SETUP_MARGIN SIGNAL_LAYERS CLOCK_LAYERS DONT_USE
export ECO_REPEATER ECO_REPEATER_SPACING

.PHONY: eco eco_place eco_route eco_final eco_timing eco_gds eco_signoff eco_clean

# Pins moved, port buffers beside them and repeaters placed
eco_place: $(call ECO_STAGE_DB,place)
$(ECO_DIR)/place/inputs.sha256: $(ECO_BASE_DB) FORCE
	$(call fingerprint,$(KIT_FILES) $(ECO_BASE_DB) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(ECO_SCRIPTS) eco/place.tcl,$(ECO_SETTINGS),$(PNR_VERSION))
$(call ECO_STAGE_DB,place): $(ECO_DIR)/place/inputs.sha256
	$(call run_stage,place,INPUT_DB=$(ECO_BASE_DB) $(ECO_STAGE) eco/place.tcl)
	@head -1 $(@D)/changes.rpt; cat $(@D)/placed.rpt
$(ECO_DIR)/place/base_cells.tsv: $(call ECO_STAGE_DB,place)

# Routing of the nets without wires
eco_route: $(call ECO_STAGE_DB,route)
$(ECO_DIR)/route/inputs.sha256: $(call ECO_STAGE_DB,place) FORCE
	$(call fingerprint,$(KIT_FILES) $(call ECO_STAGE_DB,place) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(ECO_SCRIPTS) eco/route.tcl,$(ROUTE_SETTINGS),$(PNR_VERSION))
$(call ECO_STAGE_DB,route): $(ECO_DIR)/route/inputs.sha256
	$(call run_stage,route,INPUT_DB=$(call ECO_STAGE_DB,place) $(ECO_STAGE) eco/route.tcl)
	@grep -h "Antenna violations" $(@D)/route.log

# The routed ECO database, after repair rounds on extracted parasitics
eco: $(call ECO_STAGE_DB,repair)
$(ECO_DIR)/repair/inputs.sha256: $(call ECO_STAGE_DB,route) FORCE
	$(call fingerprint,$(KIT_FILES) $(call ECO_STAGE_DB,route) $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(ECO_SCRIPTS) eco/repair.tcl,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) RCX_RULES,$(PNR_VERSION))
$(call ECO_STAGE_DB,repair): $(ECO_DIR)/repair/inputs.sha256
	$(call run_stage,repair,INPUT_DB=$(call ECO_STAGE_DB,route) $(ECO_STAGE) eco/repair.tcl)
	@grep -h "ECO rounds" $(@D)/repair.log; cat $(@D)/before.rpt

# Fill, checks, changes against the base, and the hand-off files
$(ECO_DIR)/finish/inputs.sha256: $(call ECO_STAGE_DB,repair) $(ECO_DIR)/place/base_cells.tsv FORCE
	$(call fingerprint,$(KIT_FILES) $(call ECO_STAGE_DB,repair) $(ECO_DIR)/place/base_cells.tsv $(ECO_FUNC_SDC) $(ECO_COMMON_SDC) $(ECO_SCRIPTS) eco/finish.tcl,$(FINISH_SETTINGS),$(PNR_VERSION))
$(call ECO_STAGE_DB,finish): $(ECO_DIR)/finish/inputs.sha256
	$(call run_stage,finish,INPUT_DB=$(call ECO_STAGE_DB,repair) BASE_CELLS=$(ECO_DIR)/place/base_cells.tsv \
	  OUTPUT_NETLIST=$(@D)/$(DESIGN).v OUTPUT_SPEF=$(@D)/$(DESIGN).spef $(ECO_STAGE) eco/finish.tcl)
	@cat $(@D)/changes.rpt | head -1; cat $(@D)/utilization.rpt

# Timing of the finished ECO in each mode
eco_timing: $(ECO_DIR)/timing_func/timing.rpt $(ECO_DIR)/timing_shift/timing.rpt
$(ECO_DIR)/timing_%/timing.rpt: $(call ECO_STAGE_DB,finish) eco/report.tcl eco/%.sdc $(ECO_COMMON_SDC)
	@mkdir -p $(@D)
	$(call run_stage,report,THREADS=$(ECO_THREADS) INPUT_DB=$< INPUT_SPEF=$(<D)/$(DESIGN).spef SDC=eco/$*.sdc MODE=$* \
	  REPORT_DIR=$(@D) $(PNR_COMMAND) eco/report.tcl)
	@cat $@

# Final database, DEF, netlist and parasitics as sign-off reads them
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL_DIR)/$(ECO_NAME).,odb def v spef)
eco_final: $(ECO_FINAL_FILES) eco_timing
$(ECO_FINAL_FILES): $(ECO_FINAL_DIR)/$(ECO_NAME).%: $(call ECO_STAGE_DB,finish)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/finish/$(DESIGN).$* $@

# GDS, streamed from the final DEF as the base's is
eco_gds: $(ECO_FINAL_DIR)/$(ECO_NAME).gds
$(ECO_DIR)/gds/inputs.sha256: $(ECO_FINAL_DIR)/$(ECO_NAME).def FORCE
	$(call fingerprint,$(ECO_FINAL_DIR)/$(ECO_NAME).def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(KLAYOUT_TECH) flow/gds.py,KLAYOUT_TECH CELL_GDS,$(KLAYOUT_VERSION))
$(ECO_DIR)/gds/$(ECO_NAME).gds: $(ECO_DIR)/gds/inputs.sha256
	$(call run_stage,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd def_file=$(ECO_FINAL_DIR)/$(ECO_NAME).def -rd gds_file=$@)
	@tail -2 $(@D)/gds.log
$(ECO_FINAL_DIR)/$(ECO_NAME).gds: $(ECO_DIR)/gds/$(ECO_NAME).gds
	cp $< $@

# Picture of the routed ECO, fill left out, committed under runs/
runs/routed_eco.png: $(ECO_FINAL_DIR)/$(ECO_NAME).def flow/routed_picture.py
	$(KLAYOUT) -zz -r flow/routed_picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ -rd width=900 > $(ECO_DIR)/picture.log 2>&1

# The project's own checks on the ECO's routed design: floorplan and scan
# targets with the moved bus, scan shift, leaving test mode, four states,
# and the final netlist against the RTL
.PHONY: eco_own_checks eco_check_routed eco_simulation_checks eco_equivalence
eco_own_checks: eco_check_routed eco_simulation_checks eco_equivalence

eco_check_routed: $(ECO_FINAL_DIR)/$(ECO_NAME).def
	INPUT_DEF=$< PIN_PLAN=eco $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco_simulation_checks: $(ECO_FINAL_DIR)/$(ECO_NAME).v
	$(MAKE) --no-print-directory scan_check scan_exit_check four_state_check FINAL_NETLIST=$< CHECKS_DIR=$(ECO_DIR)/simchecks

eco_equivalence: $(ECO_FINAL_DIR)/$(ECO_NAME).v
	$(EQUIVALENCE_COMMAND) $< $(ECO_DIR)/equivalence

# Whole sign-off of the ECO
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_NAME)
# The frozen check compares the ECO with the base's final DEF
eco_signoff: eco_final eco_gds runs/routed_eco.png eco_own_checks $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@echo "sign-off of $(ECO_NAME): running, log in $(ECO_SIGNOFF_OUT).log"
	@signoff run signoff/$(ECO_NAME).toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_OUT).log 2>&1; status=$$?; cat $(ECO_SIGNOFF_OUT).log; exit $$status

eco_clean:
	rm -rf $(ECO_DIR)/place $(ECO_DIR)/route $(ECO_DIR)/repair $(ECO_DIR)/finish $(ECO_DIR)/timing_func \
	  $(ECO_DIR)/timing_shift $(ECO_DIR)/gds $(ECO_FINAL_DIR)
