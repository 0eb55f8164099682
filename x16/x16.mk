# Derivative with 512x16 memories (seamark_dhc_x16): the compact derivative's
# RTL with its banks in 512x16 SRAMs and a REVISION code of its own, laid out
# anew at 8.333 ns. The stages are the base's rules, run in a sub-make with
# GRADE=x16, which includes grade150/config.mk, compact/config.mk and
# x16/config.mk and builds under build/x16.

X16_NAME := $(DESIGN)_x16
X16_BUILD := build/x16
X16_LEVEL_DIR := $(X16_BUILD)/level
X16_MAKE = $(MAKE) --no-print-directory GRADE=x16

X16_SRC := $(X16_BUILD)/src
X16_PATCHES := x16/rtl.patch x16/tb.patch

# Hand-off views, as for the other revisions, in the sub-make, whose kit
# files name the 512x16 SRAM
ifeq ($(GRADE),x16)
$(eval $(call handoff_revision,x16,$(X16_NAME),$(X16_LEVEL_DIR),eco/func.sdc,$(HANDOFF_DIR)/$(X16_NAME)))
else

.PHONY: x16_sources x16_synth x16_place x16_cts x16_route x16_final x16_own_checks \
  x16_classes x16_function x16_early x16_signoff

# The compact derivative's patched copy, without its fixes, with this
# derivative's patches over it: the 512x16 wrapper and REVISION in the RTL,
# and the code in the bench
x16_sources: $(X16_SRC)/sources.done
$(X16_SRC)/inputs.sha256: $(COMPACT_CHAIN)/sources.done FORCE
	$(call fingerprint,$(COMPACT_CHAIN)/inputs.sha256 $(X16_PATCHES),,)
$(X16_SRC)/sources.done: $(X16_SRC)/inputs.sha256
	rm -rf $(X16_SRC)/rtl $(X16_SRC)/tb $(X16_SRC)/model $(X16_SRC)/tests $@
	cp -r $(COMPACT_CHAIN)/rtl $(COMPACT_CHAIN)/tb $(COMPACT_CHAIN)/model $(COMPACT_CHAIN)/tests $(X16_SRC)/
	for patch in $(X16_PATCHES); do patch -p1 -s -d $(X16_SRC) < $$patch || exit 1; done
	touch $@

# Each target needs the patched sources first; the sub-make decides the rest
x16_synth x16_place x16_cts x16_route: $(X16_SRC)/sources.done
	$(X16_MAKE) $(patsubst x16_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
X16_LEVEL_FILES := $(addprefix $(X16_LEVEL_DIR)/$(X16_NAME).,odb def v spef gds)
x16_final: $(X16_LEVEL_DIR)/files.done
$(X16_LEVEL_DIR)/files.done: $(X16_SRC)/sources.done FORCE
	$(X16_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(X16_BUILD)/final/$(DESIGN).$$kind $(X16_LEVEL_DIR)/$(X16_NAME).$$kind || \
	  cp $(X16_BUILD)/final/$(DESIGN).$$kind $(X16_LEVEL_DIR)/$(X16_NAME).$$kind; done
	@touch $@
$(X16_LEVEL_FILES): $(X16_LEVEL_DIR)/files.done ;

# The project's own checks on the routed derivative, the spare check and the
# scan ports' lengths with them, and the sustained workload's power with the
# SRAMs' accesses counted (x16/mbist/power.mk)
x16_own_checks: x16_final
	$(X16_MAKE) own_checks check_spares scan_ports
	$(MAKE) --no-print-directory power_workload_check POWER_BUILD=$(X16_BUILD) POWER_DIR=$(X16_BUILD)/power \
	  POWER_BENCH="tb/mbist/dhc_fault_pkg.sv tb/mbist/dhc_fault_sram.sv $(X16_SRC)/tb/dhc_reference.sv $(X16_SRC)/tb/seamark_dhc_tb.sv" \
	  POWER_PENDING_KEY=power.x16_workload

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
x16_classes: x16_final
	$(X16_MAKE) path_classes CLASS_DB=$(X16_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 \
	  CLASS_DIR=$(X16_BUILD)/classes/place
	$(X16_MAKE) path_classes CLASS_DB=$(X16_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(X16_BUILD)/classes/cts
	$(X16_MAKE) path_classes CLASS_DB=$(X16_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(X16_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(X16_BUILD)/classes/routed
	$(X16_MAKE) path_classes CLASS_DIR=$(X16_BUILD)/classes/final

# The bench, mutants and coverage on the derivative's RTL
X16_FUNCTION_OUT ?= build/signoff/$(X16_NAME).function
x16_function: $(X16_SRC)/sources.done
	signoff run signoff/$(X16_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(X16_FUNCTION_OUT)

# Constraints and taps before routing
X16_EARLY_OUT ?= build/signoff/$(X16_NAME).early
x16_early: x16_place
	signoff run signoff/$(X16_NAME).toml --early $(X16_BUILD)/flow/place/$(DESIGN).def --out $(X16_EARLY_OUT)

# Whole sign-off of the derivative
X16_SIGNOFF_OUT ?= build/signoff/$(X16_NAME)
x16_signoff: x16_final x16_own_checks
	@mkdir -p $(dir $(X16_SIGNOFF_OUT))
	@echo "sign-off of $(X16_NAME): running, log in $(X16_SIGNOFF_OUT).log"
	@signoff run signoff/$(X16_NAME).toml --out $(X16_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(X16_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(X16_SIGNOFF_OUT).log; exit $$status

# Hand-off views and pin table through the sub-make
.PHONY: handoff_x16 handoff_check_x16 pin_table_x16
handoff_x16 handoff_check_x16 pin_table_x16: x16_final
	$(X16_MAKE) $@
handoff: handoff_x16
handoff_check: handoff_check_x16
pin_tables: pin_table_x16
endif
