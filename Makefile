# Build of seamark_dhc through placement

include flow/config.mk
# The speed grade's settings over the base's, in its own sub-make (GRADE=150)
ifeq ($(GRADE),150)
include grade150/config.mk
endif
# The third revision's settings over the grade's, in its own sub-make
# (GRADE=floor)
ifeq ($(GRADE),floor)
include grade150/config.mk
include eco/floor/config.mk
endif
# The grade's first stepping's settings over the grade's, in its own sub-make
# (GRADE=m1)
ifeq ($(GRADE),m1)
include grade150/config.mk
include grade150/m1/config.mk
endif
# The compact derivative's settings over the grade's, in its own sub-make
# (GRADE=compact)
ifeq ($(GRADE),compact)
include grade150/config.mk
include compact/config.mk
endif
# The 512x16 derivative's settings over the compact derivative's, in its own
# sub-make (GRADE=x16)
ifeq ($(GRADE),x16)
include grade150/config.mk
include compact/config.mk
include x16/config.mk
endif
# The memory test revision's settings over the 512x16 derivative's, in its
# own sub-make (GRADE=x16m)
ifeq ($(GRADE),x16m)
include grade150/config.mk
include compact/config.mk
include x16/config.mk
include x16/mbist/config.mk
endif
# The power recovery revision's settings over the memory test revision's, in
# its own sub-make (GRADE=x16lp)
ifeq ($(GRADE),x16lp)
include grade150/config.mk
include compact/config.mk
include x16/config.mk
include x16/mbist/config.mk
include x16/lp/config.mk
endif
include tools/tools.mk

.DEFAULT_GOAL := all

OPENROAD ?= openroad
KLAYOUT ?= klayout
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAGE_DB = $(FLOW_DIR)/$(1)/$(DESIGN).odb
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN).def
FINAL_DIR ?= build/final
LAYOUT_SCRIPTS := flow/setup.tcl flow/reports.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS)

export DESIGN GRAY_BINS THREADS TECH_LEF CELL_LEF SRAM_LEF SRAM_NAME SLOW_LIBS FAST_LIBS RC_SETTINGS
export SYNTH_EFFORT CLOCK_GATE_CELL SITE DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
export $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)
export TARGET_UTILIZATION UTILIZATION_TOLERANCE PORT_BUFFER RTL_SOURCES SYNTH_DIR SCAN_END_REACH
export $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(FINISH_SETTINGS)

.PHONY: path_classes all synth floorplan pdn place cts route repair finish final gds routed_picture signoff signoff_base own_checks check_routed picture check_floorplan check_floorplan_bad check_scan_ends_bad check_ties_bad check_sram_places_bad scan_ports early equivalence equivalence_final equivalence_bad check clean FORCE
.DELETE_ON_ERROR:

all: place picture check_floorplan

# Fingerprints
# A stage reruns when the content of its inputs, its settings or the tool
# version changes. The fingerprint file is rewritten only then, and a stage
# depends on its fingerprint alone, so a rebuilt but equal input or a touched
# file redoes nothing. The new fingerprint is written under the shell's
# process number, so that two makes that check the same stage at once never
# remove each other's file.
define fingerprint
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; echo '$(3)'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A revision's fixed copy: its unfixed copy $(1) with the patches $(3) over
# it in $(2). An empty patch is skipped, but every patch must exist.
define fixed_copy
$(2)/inputs.sha256: $(1)/sources.done FORCE
	@for patch in $(3); do [ -f $$$$patch ] || { echo "missing patch: $$$$patch"; exit 1; }; done
	$$(call fingerprint,$(1)/inputs.sha256 $(3),,)
$(2)/sources.done: $(2)/inputs.sha256
	rm -rf $(2)/rtl $(2)/tb $(2)/model $(2)/tests $$@
	cp -r $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(2)/
	for patch in $(3); do if [ -s $$$$patch ]; then patch -p1 -s -d $(2) < $$$$patch || exit 1; fi; done
	touch $$@
endef

# Runs a stage with its log and run time, and shows the log's end on failure
define run_stage
@echo "$(1): running, log in $(@D)/$(1).log"
@start=$$(date +%s); $(2) > $(@D)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
  if [ $$status -ne 0 ]; then tail -25 $(@D)/$(1).log; exit $$status; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call fingerprint,$(KIT_FILES) $(RTL_SOURCES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS),$(SYNTH_VERSION))
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(SYNTH_COMMAND))
	@cat $(SYNTH_DIR)/counts.rpt

# Floorplan, with the scan flops swapped in
floorplan: $(call STAGE_DB,floorplan)
$(FLOW_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call fingerprint,$(KIT_FILES) $(SYNTH_NETLIST) $(FUNC_SDC) $(COMMON_SDC) flow/setup.tcl flow/floorplan.tcl flow/scan_replace.tcl,$(FLOORPLAN_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,floorplan): $(FLOW_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,INPUT_NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/floorplan.tcl)

# Power grid
pdn: $(call STAGE_DB,pdn)
$(FLOW_DIR)/pdn/inputs.sha256: $(call STAGE_DB,floorplan) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,floorplan) $(FUNC_SDC) $(COMMON_SDC) flow/setup.tcl flow/pdn.tcl,$(PDN_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,pdn): $(FLOW_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,INPUT_DB=$(call STAGE_DB,floorplan) SDC=$(FUNC_SDC) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/pdn.tcl)

# Placement, with the scan chains stitched
place: $(call STAGE_DB,place)
$(FLOW_DIR)/place/inputs.sha256: $(call STAGE_DB,pdn) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,pdn) $(FUNC_SDC) $(COMMON_SDC) flow/setup.tcl flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/spares.tcl,$(PLACE_SETTINGS) $(SCAN_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,place): $(FLOW_DIR)/place/inputs.sha256
	$(call run_stage,place,INPUT_DB=$(call STAGE_DB,pdn) SDC=$(FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/place.tcl)
	@cat $(@D)/setup_summary.rpt $(@D)/hold_summary.rpt
$(PLACED_DEF): $(call STAGE_DB,place)

# Clock trees, with the SRAMs' early branch and repair at both corners
cts: $(call STAGE_DB,cts)
$(FLOW_DIR)/cts/inputs.sha256: $(call STAGE_DB,place) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,place) $(FUNC_SDC) $(COMMON_SDC) $(LAYOUT_SCRIPTS) flow/cts.tcl,$(CTS_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,cts): $(FLOW_DIR)/cts/inputs.sha256
	$(call run_stage,cts,INPUT_DB=$(call STAGE_DB,place) SDC=$(FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/cts.tcl)
	@cat $(@D)/sram_clock.rpt $(@D)/repair.rpt $(@D)/timing.rpt

# Global route, antenna repair and detailed route
route: $(call STAGE_DB,route)
$(FLOW_DIR)/route/inputs.sha256: $(call STAGE_DB,cts) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,cts) $(FUNC_SDC) $(COMMON_SDC) $(LAYOUT_SCRIPTS) flow/route.tcl,$(CTS_SETTINGS) $(ROUTE_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,route): $(FLOW_DIR)/route/inputs.sha256
	$(call run_stage,route,INPUT_DB=$(call STAGE_DB,cts) SDC=$(FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/route.tcl)
	@cat $(@D)/global_repair.rpt

# ECO rounds on extracted parasitics while a check fails
repair: $(call STAGE_DB,repair)
$(FLOW_DIR)/repair/inputs.sha256: $(call STAGE_DB,route) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,route) $(FUNC_SDC) $(COMMON_SDC) $(LAYOUT_SCRIPTS) flow/route_repair.tcl flow/handoff_spef.py,$(ROUTE_SETTINGS) $(REPAIR_SETTINGS) RCX_RULES,$(PNR_VERSION))
$(call STAGE_DB,repair): $(FLOW_DIR)/repair/inputs.sha256
	$(call run_stage,repair,INPUT_DB=$(call STAGE_DB,route) SDC=$(FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def $(PNR_COMMAND) flow/route_repair.tcl)
	@grep -h "ECO rounds" $(@D)/repair.log; cat $(@D)/before.rpt

# Fill, final reports and the hand-off files
finish: $(call STAGE_DB,finish)
$(FLOW_DIR)/finish/inputs.sha256: $(call STAGE_DB,repair) FORCE
	$(call fingerprint,$(KIT_FILES) $(call STAGE_DB,repair) $(FUNC_SDC) $(COMMON_SDC) $(LAYOUT_SCRIPTS) flow/finish.tcl,$(FINISH_SETTINGS),$(PNR_VERSION))
$(call STAGE_DB,finish): $(FLOW_DIR)/finish/inputs.sha256
	$(call run_stage,finish,INPUT_DB=$(call STAGE_DB,repair) SDC=$(FUNC_SDC) REPORT_DIR=$(@D) OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/$(DESIGN).def OUTPUT_NETLIST=$(@D)/$(DESIGN).v OUTPUT_SPEF=$(@D)/$(DESIGN).spef $(PNR_COMMAND) flow/finish.tcl)
	@cat $(@D)/utilization.rpt $(@D)/timing.rpt

# Final database, DEF, netlist and parasitics as sign-off reads them
FINAL_FILES := $(addprefix $(FINAL_DIR)/$(DESIGN).,odb def v spef)
final: $(FINAL_FILES)
$(FINAL_FILES): $(FINAL_DIR)/%: $(call STAGE_DB,finish)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/finish/$* $@

# GDS, streamed from the final DEF and merged with the cells' layouts
gds: $(FINAL_DIR)/$(DESIGN).gds
$(FLOW_DIR)/gds/inputs.sha256: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call fingerprint,$(FINAL_DIR)/$(DESIGN).def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_GDS) $(KLAYOUT_TECH) flow/gds.py,KLAYOUT_TECH CELL_GDS,$(KLAYOUT_VERSION))
$(FLOW_DIR)/gds/$(DESIGN).gds: $(FLOW_DIR)/gds/inputs.sha256
	$(call run_stage,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$@)
	@tail -2 $(@D)/gds.log
$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_DIR)/gds/$(DESIGN).gds
	cp $< $@

# Pictures of the routed layout, fill left out
ROUTED_PICTURE ?= runs/routed.png
routed_picture: $(FINAL_DIR)/routed.png $(ROUTED_PICTURE)
$(FINAL_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN).def flow/routed_picture.py
	$(KLAYOUT) -zz -r flow/routed_picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ > $(FLOW_DIR)/finish/picture.log 2>&1
$(ROUTED_PICTURE): $(FINAL_DIR)/$(DESIGN).def flow/routed_picture.py
	$(KLAYOUT) -zz -r flow/routed_picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ -rd width=900 > $(FLOW_DIR)/finish/picture_small.log 2>&1

# Whole sign-off of the nine revisions, from the synthesized netlist to GDS:
# the base, the second stepping's ECO on the base's routed database, the
# third revision's, the speed grade's and the grade's first stepping's own
# layouts from synthesis with spare cells in the base's die, the compact
# derivative's and the 512x16 derivative's own layouts, and the 512x16
# derivative's memory test and power recovery revisions, each laid out anew
# in its die. Each revision's sign-off starts once its own files are built,
# beside the other builds and sign-offs, six at a time (seven at once ran out
# of the machine's 48 GB), and all nine run even if one fails.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_CORES ?= 2
signoff:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff_base eco_signoff floor_signoff g150_signoff m1_signoff \
	  compact_signoff x16_signoff x16m_signoff x16lp_signoff

signoff_base: $(FINAL_FILES) $(FINAL_DIR)/$(DESIGN).gds routed_picture own_checks long_bench
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "sign-off of $(DESIGN): running, log in $(SIGNOFF_OUT).log"
	@signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1; status=$$?; cat $(SIGNOFF_OUT).log; exit $$status

# The project's own checks of the routed design: floorplan and scan targets,
# scan shift through every chain, leaving test mode from scanned-in state,
# no unknown control output after reset, and the final netlist against the RTL
own_checks: check_routed scan_check scan_exit_check four_state_check equivalence_final

check_routed: $(FINAL_DIR)/$(DESIGN).def
	INPUT_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Routed length of each scan port's net and of its path to the chain's end
scan_ports: $(FINAL_DIR)/scan_ports.rpt
$(FINAL_DIR)/scan_ports.rpt: $(FINAL_DIR)/$(DESIGN).odb flow/scan_ports.tcl
	INPUT_DB=$< OUTPUT_REPORT=$@ $(PNR_COMMAND) flow/scan_ports.tcl > $(FINAL_DIR)/scan_ports.log 2>&1 || { tail -20 $(FINAL_DIR)/scan_ports.log; exit 1; }
	@cat $@

# Picture of the placed layout
picture: $(FLOW_DIR)/place/placed.png
$(FLOW_DIR)/place/placed.png: $(PLACED_DEF) flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ > $(@D)/picture.log 2>&1

# Small picture for the README, committed under runs/
runs/placed.png: $(PLACED_DEF) flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd def_file=$< -rd image=$@ -rd width=900 > $(FLOW_DIR)/place/picture_small.log 2>&1

# Floorplan and scan targets on the placed design
check_floorplan: $(PLACED_DEF)
	INPUT_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The same check must reject a perturbed copy of the placed design
check_floorplan_bad: $(PLACED_DEF)
	@if INPUT_DEF=$< PERTURB=tests/cases/floorplan_bad.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep FAIL $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check_floorplan rejected the bad floorplan, as it must"

# Where chains end at their pins, the check must reject a copy with one
# chain's first flop moved to the far corner
check_scan_ends_bad: $(PLACED_DEF)
	@if INPUT_DEF=$< PERTURB=tests/cases/scan_ends_bad.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_scan_ends_bad.log 2>&1; then \
	  echo "check_floorplan passed a chain that starts far from its pin"; exit 1; fi
	@grep -E "^FAIL scan chain ends: .*chain 0 " $(FLOW_DIR)/check_scan_ends_bad.log || \
	  { echo "check_floorplan failed, but not on chain 0's end"; grep FAIL $(FLOW_DIR)/check_scan_ends_bad.log; exit 1; }
	@echo "check_floorplan rejected the far chain end, as it must"

# Where ties are split, the check must reject a copy with a buffer between
# a tie cell and its load
check_ties_bad: $(PLACED_DEF)
	@if INPUT_DEF=$< PERTURB=tests/cases/tie_tree_bad.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_ties_bad.log 2>&1; then \
	  echo "check_floorplan passed a buffer on a tie net"; exit 1; fi
	@grep -E "^FAIL constant inputs: .*buffers on tie nets: 1 tie_tree_bad_buffer" $(FLOW_DIR)/check_ties_bad.log || \
	  { echo "check_floorplan failed, but not on the buffer on a tie net"; grep FAIL $(FLOW_DIR)/check_ties_bad.log; exit 1; }
	@echo "check_floorplan rejected the buffer on a tie net, as it must"

# Where a revision keeps another layout's SRAM places, the check must
# reject a copy with one SRAM moved
check_sram_places_bad: $(PLACED_DEF)
	@if INPUT_DEF=$< PERTURB=tests/cases/sram_place_bad.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_sram_places_bad.log 2>&1; then \
	  echo "check_floorplan passed a moved SRAM"; exit 1; fi
	@grep -E "^FAIL SRAM places: .* 1 not in their place" $(FLOW_DIR)/check_sram_places_bad.log || \
	  { echo "check_floorplan failed, but not on the moved SRAM"; grep FAIL $(FLOW_DIR)/check_sram_places_bad.log; exit 1; }
	@echo "check_floorplan rejected the moved SRAM, as it must"

# Constraints and taps before routing
EARLY_OUT ?= build/signoff/early
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $< --out $(EARLY_OUT)

# The placed netlist against the RTL
EQUIVALENCE_DIR ?= build/equivalence
equivalence: $(PLACED_DEF)
	$(EQUIVALENCE_COMMAND) $(FLOW_DIR)/place/$(DESIGN).v $(EQUIVALENCE_DIR)

# The final netlist against the RTL
EQUIVALENCE_FINAL_DIR ?= build/equivalence_final
equivalence_final: $(FINAL_DIR)/$(DESIGN).v
	$(EQUIVALENCE_COMMAND) $< $(EQUIVALENCE_FINAL_DIR)

# The same proof must reject a copy of the netlist with one AND gate made an OR
equivalence_bad: $(PLACED_DEF)
	@mkdir -p build/equivalence_bad
	@sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(FLOW_DIR)/place/$(DESIGN).v > build/equivalence_bad/$(DESIGN).v
	@if $(EQUIVALENCE_COMMAND) build/equivalence_bad/$(DESIGN).v build/equivalence_bad/proof > build/equivalence_bad/proof.log 2>&1; then \
	  echo "equivalence passed a netlist with a changed gate"; exit 1; fi
	@grep -m1 "Verdict" build/equivalence_bad/proof.log | cut -c1-160
	@echo "equivalence rejected the changed netlist, as it must"

# Worst path of each path class on a database, with the given constraints
# and parasitics (the placement's estimate when CLASS_SPEF is empty)
CLASS_DB ?= $(FINAL_DIR)/$(DESIGN).odb
CLASS_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
CLASS_SDC ?= $(FUNC_SDC)
CLASS_DIR ?= build/classes
CLASS_CLOCKS ?= 1
path_classes:
	@mkdir -p $(CLASS_DIR)
	@INPUT_DB=$(CLASS_DB) INPUT_SPEF=$(CLASS_SPEF) SDC=$(CLASS_SDC) CLOCK_TREE_BUILT=$(CLASS_CLOCKS) REPORT_DIR=$(CLASS_DIR) \
	  $(PNR_COMMAND) flow/path_classes.tcl > $(CLASS_DIR)/path_classes.log 2>&1 || { tail -20 $(CLASS_DIR)/path_classes.log; exit 1; }
	@cat $(CLASS_DIR)/path_classes.rpt

# Checks of every landing
check:
	tests/run_checks.sh

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/floorplan $(FLOW_DIR)/pdn $(FLOW_DIR)/place $(FLOW_DIR)/cts $(FLOW_DIR)/route \
	  $(FLOW_DIR)/repair $(FLOW_DIR)/finish $(FLOW_DIR)/gds $(FINAL_DIR)

include scripts/checks.mk
include scripts/spares.mk
include eco/eco.mk
include eco/floor/layout.mk
include flow/handoff.mk
include grade150/grade.mk
include compact/compact.mk
include x16/x16.mk
include x16/mbist/mbist.mk
include x16/lp/lp.mk
include grade150/m1/layout.mk
include scripts/fixes_bench.mk
