# Power recovery revision of the 512x16 derivative (seamark_dhc_x16_lp): the
# memory test revision's RTL with a write-back vote cache in each bank and
# more clock gating, laid out anew at 8.333 ns in the derivative's die. The
# stages are the base's rules, run in a sub-make with GRADE=x16lp, which
# includes the grade's, the compact derivative's, the derivative's, the
# memory test revision's and this revision's settings and builds under
# build/x16lp.

X16LP_NAME := $(DESIGN)_x16_lp
X16LP_BUILD := build/x16lp
X16LP_LEVEL_DIR := $(X16LP_BUILD)/level
X16LP_MAKE = $(MAKE) --no-print-directory GRADE=x16lp

X16LP_CHAIN := $(X16LP_BUILD)/chain
X16LP_SRC := $(X16LP_BUILD)/src
X16LP_PATCHES := x16/lp/rtl.patch x16/lp/tb.patch
X16LP_FIXES := x16/lp/fixes_rtl.patch x16/lp/fixes_tb.patch
X16LP_NEW_SOURCES := $(sort $(wildcard rtl/lp/*.sv) $(wildcard tb/lp/*.sv))

ifeq ($(GRADE),x16lp)
$(eval $(call handoff_revision,x16lp,$(X16LP_NAME),$(X16LP_LEVEL_DIR),eco/func.sdc,$(HANDOFF_DIR)/$(X16LP_NAME)))
else

.PHONY: x16lp_chain x16lp_sources x16lp_synth x16lp_place x16lp_cts x16lp_route x16lp_final x16lp_own_checks \
  x16lp_classes x16lp_function x16lp_early x16lp_signoff

# The memory test revision's patched copy, the cache units and the bench's
# files beside it, and this revision's patches over it
x16lp_chain: $(X16LP_CHAIN)/sources.done
$(X16LP_CHAIN)/inputs.sha256: $(X16M_SRC)/sources.done FORCE
	$(call fingerprint,$(X16M_SRC)/inputs.sha256 $(X16LP_PATCHES) $(X16LP_NEW_SOURCES),,)
$(X16LP_CHAIN)/sources.done: $(X16LP_CHAIN)/inputs.sha256
	rm -rf $(X16LP_CHAIN)/rtl $(X16LP_CHAIN)/tb $(X16LP_CHAIN)/model $(X16LP_CHAIN)/tests $@
	cp -r $(X16M_SRC)/rtl $(X16M_SRC)/tb $(X16M_SRC)/model $(X16M_SRC)/tests $(X16LP_CHAIN)/
	if [ -n "$(wildcard rtl/lp/*.sv)" ]; then cp rtl/lp/*.sv $(X16LP_CHAIN)/rtl/; fi
	if [ -n "$(wildcard tb/lp/*.sv)" ]; then cp tb/lp/*.sv $(X16LP_CHAIN)/tb/; fi
	for patch in $(X16LP_PATCHES); do if [ -s $$patch ]; then patch -p1 -s -d $(X16LP_CHAIN) < $$patch || exit 1; fi; done
	touch $@

# The revision's own copy, with the fixes over the patched copy
x16lp_sources: $(X16LP_SRC)/sources.done
$(eval $(call fixed_copy,$(X16LP_CHAIN),$(X16LP_SRC),$(X16LP_FIXES)))

# Each target needs the patched sources first; the sub-make decides the rest
x16lp_synth x16lp_place x16lp_cts x16lp_route: $(X16LP_SRC)/sources.done
	$(X16LP_MAKE) $(patsubst x16lp_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
X16LP_LEVEL_FILES := $(addprefix $(X16LP_LEVEL_DIR)/$(X16LP_NAME).,odb def v spef gds)
x16lp_final: $(X16LP_LEVEL_DIR)/files.done
$(X16LP_LEVEL_DIR)/files.done: $(X16LP_SRC)/sources.done FORCE
	$(X16LP_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(X16LP_BUILD)/final/$(DESIGN).$$kind $(X16LP_LEVEL_DIR)/$(X16LP_NAME).$$kind || \
	  cp $(X16LP_BUILD)/final/$(DESIGN).$$kind $(X16LP_LEVEL_DIR)/$(X16LP_NAME).$$kind; done
	@touch $@
$(X16LP_LEVEL_FILES): $(X16LP_LEVEL_DIR)/files.done ;

# The project's own checks on the routed revision, the spare check and the
# scan ports' lengths with them, then the bench's own: the memory test's
# fault runs with the bench's SRAM core and the bad cases of the bench and
# the bank's assertion (x16/lp/bench.mk), and the power runs: the bench's
# SRAM figure against the project's count, the sustained workload's and the
# memory test's power and drop with the SRAMs counted, and the test's
# failure with all eight banks at once (x16/lp/power.mk). These runs share
# their dump and report names, so they run one at a time even under make
# signoff's jobs: two of them once wrote one workload log at the same time.
x16lp_own_checks: x16lp_final x16_final
	$(X16LP_MAKE) own_checks check_spares scan_ports
	$(MAKE) --no-print-directory -j1 x16lp_bench_checks x16lp_power_checks

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
x16lp_classes: x16lp_final
	$(X16LP_MAKE) path_classes CLASS_DB=$(X16LP_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 \
	  CLASS_DIR=$(X16LP_BUILD)/classes/place
	$(X16LP_MAKE) path_classes CLASS_DB=$(X16LP_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(X16LP_BUILD)/classes/cts
	$(X16LP_MAKE) path_classes CLASS_DB=$(X16LP_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(X16LP_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(X16LP_BUILD)/classes/routed
	$(X16LP_MAKE) path_classes CLASS_DIR=$(X16LP_BUILD)/classes/final

# The bench, mutants and coverage on the revision's RTL
X16LP_FUNCTION_OUT ?= build/signoff/$(X16LP_NAME).function
X16LP_FUNCTION_JOBS ?= 8
x16lp_function: $(X16LP_SRC)/sources.done
	signoff run signoff/$(X16LP_NAME).toml --only lock,design,bench,mutants,coverage -j $(X16LP_FUNCTION_JOBS) --out $(X16LP_FUNCTION_OUT)

# Constraints and taps before routing
X16LP_EARLY_OUT ?= build/signoff/$(X16LP_NAME).early
x16lp_early: x16lp_place
	signoff run signoff/$(X16LP_NAME).toml --early $(X16LP_BUILD)/flow/place/$(DESIGN).def --out $(X16LP_EARLY_OUT)

# Whole sign-off of the revision, which holds its pins and outline to the
# derivative's routed layout
X16LP_SIGNOFF_OUT ?= build/signoff/$(X16LP_NAME)
x16lp_signoff: x16lp_final x16lp_own_checks x16_final
	@mkdir -p $(dir $(X16LP_SIGNOFF_OUT))
	@echo "sign-off of $(X16LP_NAME): running, log in $(X16LP_SIGNOFF_OUT).log"
	@signoff run signoff/$(X16LP_NAME).toml --out $(X16LP_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(X16LP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(X16LP_SIGNOFF_OUT).log; exit $$status

# Hand-off views and pin table through the sub-make
.PHONY: handoff_x16lp handoff_check_x16lp pin_table_x16lp
handoff_x16lp handoff_check_x16lp pin_table_x16lp: x16lp_final
	$(X16LP_MAKE) $@
handoff: handoff_x16lp
handoff_check: handoff_check_x16lp
pin_tables: pin_table_x16lp

include x16/lp/bench.mk
include x16/lp/power.mk

endif
