# First metal stepping of the 150 MHz grade (seamark_dhc_150_m1): the REVISION
# register, made from the grade's spare cells and metal alone, as a scripted
# ECO on the grade's routed database.

M1_NAME := $(DESIGN)_150_m1
M1_BUILD := build/m1
M1_SRC := $(M1_BUILD)/src
M1_FINAL_DIR := $(M1_BUILD)/final
M1_LEVEL_DIR := $(M1_BUILD)/level
M1_PATCHES := grade150/m1/rtl.patch grade150/m1/tb.patch
M1_RTL := $(addprefix $(M1_SRC)/,$(sort $(wildcard rtl/*.sv)))
M1_START_DB := $(G150_LEVEL_DIR)/$(G150_NAME).odb
M1_STAGE_DB = $(M1_BUILD)/$(1)/$(DESIGN).odb
M1_THREADS ?= 4
M1_SDC := grade150/func.sdc
M1_COMMON_SDC := grade150/common.sdc

# The register: address, code ([7:0] metal stepping, [15:8] clock grade in
# MHz) and the distance in um that a two-cell OR term is charged over an OR2
REVISION_ADDRESS := 0xff
REVISION_CODE := 0x00009601
REVISION_PAIR_COST := 40
# Layers of the new wires; Via3 and everything above stay as the grade's
ECO_LAYERS := Metal1-Metal3
M1_SETTINGS := REVISION_ADDRESS REVISION_CODE REVISION_PAIR_COST ECO_LAYERS
export REVISION_ADDRESS REVISION_CODE REVISION_PAIR_COST ECO_LAYERS

.PHONY: m1_sources m1_synth m1_eco m1_finish m1_final m1_gds m1_own_checks m1_check_spares m1_signoff m1_clean

# The grade's patched copy with the stepping's patches over it
m1_sources: $(M1_SRC)/sources.done
$(M1_SRC)/inputs.sha256: $(G150_SRC)/sources.done FORCE
	$(call fingerprint,$(G150_SRC)/inputs.sha256 $(M1_PATCHES),,)
$(M1_SRC)/sources.done: $(M1_SRC)/inputs.sha256
	rm -rf $(M1_SRC)/rtl $(M1_SRC)/tb $(M1_SRC)/model $(M1_SRC)/tests $@
	cp -r $(G150_SRC)/rtl $(G150_SRC)/tb $(G150_SRC)/model $(G150_SRC)/tests $(M1_SRC)/
	for patch in $(M1_PATCHES); do patch -p1 -s -d $(M1_SRC) < $$patch || exit 1; done
	touch $@
$(M1_RTL): $(M1_SRC)/sources.done

# Synthesis of the patched RTL with the grade's settings: the netlist that
# sign-off's equiv compares the stepping with
m1_synth: $(M1_SRC)/sources.done
	$(G150_MAKE) synth SYNTH_DIR=$(M1_BUILD)/synth RTL_SOURCES="$(M1_RTL)"

# Spares joined to the decode and the read data, and the changed nets
# routed with every other wire held, in rounds until the router's check is
# clean (grade150/m1/rounds.sh)
M1_ROUNDS := 4
M1_ECO_SCRIPTS := grade150/m1/rounds.sh grade150/m1/connect.tcl grade150/m1/route.tcl grade150/m1/splice.py \
  grade150/m1/read_def.tcl grade150/m1/avoid.py
m1_eco: $(M1_BUILD)/eco/routed.odb
$(M1_BUILD)/eco/inputs.sha256: $(G150_LEVEL_DIR)/files.done FORCE
	$(call fingerprint,$(KIT_FILES) $(M1_START_DB) $(M1_SDC) $(M1_COMMON_SDC) flow/setup.tcl $(M1_ECO_SCRIPTS),$(M1_SETTINGS) M1_ROUNDS,$(PNR_VERSION))
$(M1_BUILD)/eco/routed.odb: $(M1_BUILD)/eco/inputs.sha256
	$(call run_stage,eco,THREADS=$(M1_THREADS) SDC=$(M1_SDC) PNR_COMMAND="$(PNR_COMMAND)" grade150/m1/rounds.sh $(M1_START_DB) $(@D) $(M1_ROUNDS))
	@grep -E "^round|violations" $(@D)/eco.log; cat $(@D)/spares_used.txt

# Checks of the routed stepping, timing at both corners, the hand-off files
# and its changes against the grade
M1_STAGE = THREADS=$(M1_THREADS) SDC=$(M1_SDC) REPORT_DIR=$(@D) $(PNR_COMMAND)
m1_finish: $(call M1_STAGE_DB,finish)
$(M1_BUILD)/finish/inputs.sha256: $(M1_BUILD)/eco/routed.odb FORCE
	$(call fingerprint,$(KIT_FILES) $(M1_BUILD)/eco/routed.odb $(M1_SDC) $(M1_COMMON_SDC) $(LAYOUT_SCRIPTS) grade150/m1/finish.tcl,RCX_RULES FILL_CELLS,$(PNR_VERSION))
$(call M1_STAGE_DB,finish): $(M1_BUILD)/finish/inputs.sha256
	$(call run_stage,finish,INPUT_DB=$(M1_BUILD)/eco/routed.odb START_DEF=$(G150_LEVEL_DIR)/$(G150_NAME).def OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(@D)/$(DESIGN).def OUTPUT_NETLIST=$(@D)/$(DESIGN).v OUTPUT_SPEF=$(@D)/$(DESIGN).spef $(M1_STAGE) grade150/m1/finish.tcl)
	@cat $(@D)/timing.rpt $(@D)/changes.rpt

# Final files under the level's name, as sign-off reads them
M1_FINAL_FILES := $(addprefix $(M1_FINAL_DIR)/$(DESIGN).,odb def v spef)
M1_LEVEL_FILES := $(addprefix $(M1_LEVEL_DIR)/$(M1_NAME).,odb def v spef gds)
m1_final: $(M1_LEVEL_FILES)
$(M1_FINAL_FILES): $(M1_FINAL_DIR)/%: $(call M1_STAGE_DB,finish)
	@mkdir -p $(@D)
	cp $(M1_BUILD)/finish/$* $@
$(M1_LEVEL_DIR)/$(M1_NAME).%: $(M1_FINAL_DIR)/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

# GDS, streamed from the final DEF as the other revisions' are
m1_gds: $(M1_FINAL_DIR)/$(DESIGN).gds
$(M1_BUILD)/gds/inputs.sha256: $(M1_FINAL_DIR)/$(DESIGN).def FORCE
	$(call fingerprint,$(M1_FINAL_DIR)/$(DESIGN).def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(KLAYOUT_TECH) flow/gds.py,KLAYOUT_TECH CELL_GDS,$(KLAYOUT_VERSION))
$(M1_BUILD)/gds/$(DESIGN).gds: $(M1_BUILD)/gds/inputs.sha256
	$(call run_stage,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd def_file=$(M1_FINAL_DIR)/$(DESIGN).def -rd gds_file=$@)
	@tail -2 $(@D)/gds.log
$(M1_FINAL_DIR)/$(DESIGN).gds: $(M1_BUILD)/gds/$(DESIGN).gds
	cp $< $@

# The project's own checks on the stepping: floorplan and scan targets,
# scan shift, leaving test mode, four states, the final netlist against the
# patched RTL, and the spares with the used ones listed. The final files are
# named as made, so no sub-make rebuilds them.
.PHONY: m1_check_routed m1_simulation_checks m1_equivalence
m1_own_checks: m1_check_routed m1_simulation_checks m1_equivalence m1_check_spares

m1_check_routed: $(M1_FINAL_DIR)/$(DESIGN).def
	INPUT_DEF=$< PIN_PLAN=eco UTILIZATION_HELD=0 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The stepping's RTL goes to the checks' sub-make in its environment, not on
# its command line, which would hand it on to every make below it
m1_simulation_checks: $(M1_FINAL_DIR)/$(DESIGN).v $(M1_SRC)/sources.done
	RTL_SOURCES="$(M1_RTL)" $(MAKE) --no-print-directory scan_check scan_exit_check four_state_check FINAL_NETLIST=$< \
	  CHECKS_DIR=$(M1_BUILD)/simchecks

m1_equivalence: $(M1_FINAL_DIR)/$(DESIGN).v m1_synth
	RTL_SOURCES="$(M1_RTL)" SYNTH_DIR=$(M1_BUILD)/synth $(EQUIVALENCE_COMMAND) $< $(M1_BUILD)/equivalence

m1_check_spares: $(M1_FINAL_DIR)/$(DESIGN).def
	$(G150_MAKE) -o $< check_spares FINAL_DIR=$(M1_FINAL_DIR) FLOW_DIR=$(M1_BUILD) SPARE_USED_ALLOWED=1

# The bench on the stepping's RTL, and its constraints on its synthesized
# netlist, since its layout is an ECO on the grade's routed database
M1_FUNCTION_OUT ?= build/signoff/$(M1_NAME).function
M1_EARLY_OUT ?= build/signoff/$(M1_NAME).early
.PHONY: m1_function m1_early
m1_function: $(M1_SRC)/sources.done
	signoff run signoff/$(M1_NAME).toml --only lock,design,bench -j 8 --out $(M1_FUNCTION_OUT)
m1_early: m1_synth
	signoff run signoff/$(M1_NAME).toml --early $(M1_BUILD)/synth/$(DESIGN).v --out $(M1_EARLY_OUT)

# Whole sign-off of the stepping; its frozen check reads the grade's final DEF
M1_SIGNOFF_OUT ?= build/signoff/$(M1_NAME)
m1_signoff: m1_final m1_own_checks m1_synth
	@mkdir -p $(dir $(M1_SIGNOFF_OUT))
	@echo "sign-off of $(M1_NAME): running, log in $(M1_SIGNOFF_OUT).log"
	@signoff run signoff/$(M1_NAME).toml --out $(M1_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(M1_SIGNOFF_OUT).log 2>&1; status=$$?; cat $(M1_SIGNOFF_OUT).log; exit $$status

# Hand-off views, as for the other revisions
$(eval $(call handoff_revision,m1,$(M1_NAME),$(M1_LEVEL_DIR),grade150/func.sdc,$(HANDOFF_DIR)/$(M1_NAME)))
handoff: handoff_m1
handoff_check: handoff_check_m1
pin_tables: pin_table_m1

m1_clean:
	rm -rf $(M1_BUILD)/eco $(M1_BUILD)/finish $(M1_BUILD)/gds $(M1_FINAL_DIR) $(M1_LEVEL_DIR)
