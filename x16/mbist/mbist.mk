# Memory test revision of the 512x16 derivative (seamark_dhc_x16_mbist): the
# derivative's RTL with the memory test, laid out anew at 8.333 ns in the
# derivative's die. The stages are the base's rules, run in a sub-make with
# GRADE=x16m, which includes the grade's, the compact derivative's, the
# derivative's and this revision's settings and builds under build/x16m.

X16M_NAME := $(DESIGN)_x16_mbist
X16M_BUILD := build/x16m
X16M_LEVEL_DIR := $(X16M_BUILD)/level
X16M_MAKE = $(MAKE) --no-print-directory GRADE=x16m

X16M_SRC := $(X16M_BUILD)/src
X16M_PATCHES := x16/mbist/rtl.patch x16/mbist/tb.patch
X16M_NEW_SOURCES := $(sort $(wildcard rtl/mbist/*.sv) $(wildcard tb/mbist/*.sv))

ifeq ($(GRADE),x16m)
$(eval $(call handoff_revision,x16m,$(X16M_NAME),$(X16M_LEVEL_DIR),eco/func.sdc,$(HANDOFF_DIR)/$(X16M_NAME)))
else

.PHONY: x16m_sources x16m_synth x16m_place x16m_cts x16m_route x16m_final x16m_own_checks \
  x16m_classes x16m_function x16m_early x16m_signoff x16m_bench_on_x16

# The derivative's patched copy, the test units and the bench's SRAM model
# beside it, and this revision's patches over it
x16m_sources: $(X16M_SRC)/sources.done
$(X16M_SRC)/inputs.sha256: $(X16_SRC)/sources.done FORCE
	$(call fingerprint,$(X16_SRC)/inputs.sha256 $(X16M_PATCHES) $(X16M_NEW_SOURCES),,)
$(X16M_SRC)/sources.done: $(X16M_SRC)/inputs.sha256
	rm -rf $(X16M_SRC)/rtl $(X16M_SRC)/tb $(X16M_SRC)/model $(X16M_SRC)/tests $@
	cp -r $(X16_SRC)/rtl $(X16_SRC)/tb $(X16_SRC)/model $(X16_SRC)/tests $(X16M_SRC)/
	cp rtl/mbist/*.sv $(X16M_SRC)/rtl/
	cp tb/mbist/*.sv $(X16M_SRC)/tb/
	for patch in $(X16M_PATCHES); do patch -p1 -s -d $(X16M_SRC) < $$patch || exit 1; done
	touch $@

# Each target needs the patched sources first; the sub-make decides the rest
x16m_synth x16m_place x16m_cts x16m_route: $(X16M_SRC)/sources.done
	$(X16M_MAKE) $(patsubst x16m_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
X16M_LEVEL_FILES := $(addprefix $(X16M_LEVEL_DIR)/$(X16M_NAME).,odb def v spef gds)
x16m_final: $(X16M_LEVEL_DIR)/files.done
$(X16M_LEVEL_DIR)/files.done: $(X16M_SRC)/sources.done FORCE
	$(X16M_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(X16M_BUILD)/final/$(DESIGN).$$kind $(X16M_LEVEL_DIR)/$(X16M_NAME).$$kind || \
	  cp $(X16M_BUILD)/final/$(DESIGN).$$kind $(X16M_LEVEL_DIR)/$(X16M_NAME).$$kind; done
	@touch $@
$(X16M_LEVEL_FILES): $(X16M_LEVEL_DIR)/files.done ;

# The project's own checks on the routed revision, the spare check and the
# scan ports' lengths with them (the floorplan check reads the derivative's
# placed layout for the SRAM places), then the memory test's own: the full fault
# set, the select assertion on a controller without its idle cycle, the
# bench against the derivative's REVISION, the power and drop of the test
# (and its failure with all eight banks at once), and the sustained
# workload with the SRAMs' accesses counted
x16m_own_checks: x16m_final x16_final
	$(X16M_MAKE) own_checks check_spares scan_ports
	$(MAKE) --no-print-directory mbist_faults mbist_no_idle_bad x16m_bench_on_x16
	$(MAKE) --no-print-directory mbist_power mbist_power_all_banks_bad power_workload_check

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
x16m_classes: x16m_final
	$(X16M_MAKE) path_classes CLASS_DB=$(X16M_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 \
	  CLASS_DIR=$(X16M_BUILD)/classes/place
	$(X16M_MAKE) path_classes CLASS_DB=$(X16M_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(X16M_BUILD)/classes/cts
	$(X16M_MAKE) path_classes CLASS_DB=$(X16M_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(X16M_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(X16M_BUILD)/classes/routed
	$(X16M_MAKE) path_classes CLASS_DIR=$(X16M_BUILD)/classes/final

# The bench, mutants and coverage on the revision's RTL
X16M_FUNCTION_OUT ?= build/signoff/$(X16M_NAME).function
x16m_function: $(X16M_SRC)/sources.done
	signoff run signoff/$(X16M_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(X16M_FUNCTION_OUT)

# Constraints and taps before routing
X16M_EARLY_OUT ?= build/signoff/$(X16M_NAME).early
x16m_early: x16m_place
	signoff run signoff/$(X16M_NAME).toml --early $(X16M_BUILD)/flow/place/$(DESIGN).def --out $(X16M_EARLY_OUT)

# Whole sign-off of the revision, which holds its pins and outline to the
# derivative's routed layout
X16M_SIGNOFF_OUT ?= build/signoff/$(X16M_NAME)
x16m_signoff: x16m_final x16m_own_checks x16_final
	@mkdir -p $(dir $(X16M_SIGNOFF_OUT))
	@echo "sign-off of $(X16M_NAME): running, log in $(X16M_SIGNOFF_OUT).log"
	@signoff run signoff/$(X16M_NAME).toml --out $(X16M_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(X16M_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(X16M_SIGNOFF_OUT).log; exit $$status

# Hand-off views and pin table through the sub-make
.PHONY: handoff_x16m handoff_check_x16m pin_table_x16m
handoff_x16m handoff_check_x16m pin_table_x16m: x16m_final
	$(X16M_MAKE) $@
handoff: handoff_x16m
handoff_check: handoff_check_x16m
pin_tables: pin_table_x16m

# The revision's bench must fail on the 512x16 derivative's RTL, on its
# REVISION code
X16M_BENCH_ON_X16_DIR := $(X16M_BUILD)/bench_on_x16
x16m_bench_on_x16: $(X16M_SRC)/sources.done $(X16_SRC)/sources.done
	@mkdir -p $(X16M_BENCH_ON_X16_DIR)
	@$(call SIM_COMMAND,seamark_dhc_tb,$(X16_SRC)/rtl/*.sv tb/mbist/dhc_fault_pkg.sv tb/mbist/dhc_fault_sram.sv \
	  $(X16M_SRC)/tb/dhc_reference.sv $(X16M_SRC)/tb/seamark_dhc_tb.sv +test=revision,$(X16M_SIM_LIBRARY),$(X16M_SRC)/tb $(X16_SRC)/rtl) \
	  > $(X16M_BENCH_ON_X16_DIR)/revision.log 2>&1; \
	  if [ "$$(tail -n 1 $(X16M_BENCH_ON_X16_DIR)/revision.log)" = "BENCH PASS" ]; then \
	  echo "the revision's bench passed on the 512x16 derivative"; exit 1; fi
	@grep -m 1 "REVISION reads 00027800" $(X16M_BENCH_ON_X16_DIR)/revision.log || \
	  { echo "the revision's bench failed on the 512x16 derivative, but not on REVISION"; tail -5 $(X16M_BENCH_ON_X16_DIR)/revision.log; exit 1; }
	@echo "the revision's bench rejected the 512x16 derivative's REVISION, as it must"
X16M_SIM_LIBRARY := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The memory test against injected SRAM faults, and its power and drop
include x16/mbist/faults.mk
include x16/mbist/power.mk
endif
