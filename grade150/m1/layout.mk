# First stepping of the 150 MHz grade (seamark_dhc_150_m1): the grade's RTL
# with the REVISION register, laid out anew from synthesis with the grade's
# settings at 6.667 ns in the grade's die and pins, with spare cells. The
# stages are the base's rules, run in a sub-make with GRADE=m1, which
# includes grade150/config.mk and grade150/m1/config.mk and builds under
# build/m1. The metal-only ECO on the grade's routed database that this
# layout replaces keeps its make file (grade150/m1/m1.mk) and scripts, which
# the build no longer includes.

M1_NAME := $(DESIGN)_150_m1
M1_BUILD := build/m1
M1_LEVEL_DIR := $(M1_BUILD)/level
M1_MAKE = $(MAKE) --no-print-directory GRADE=m1

M1_CHAIN := $(M1_BUILD)/chain
M1_SRC := $(M1_BUILD)/src
M1_PATCHES := grade150/m1/rtl.patch grade150/m1/tb.patch
M1_FIXES := grade150/m1/fixes_rtl.patch grade150/m1/fixes_tb.patch

.PHONY: m1_chain m1_sources m1_synth m1_place m1_cts m1_route m1_final m1_own_checks \
  m1_classes m1_function m1_early m1_signoff

# The grade's patched copy with the stepping's patches over it
m1_chain: $(M1_CHAIN)/sources.done
$(M1_CHAIN)/inputs.sha256: $(G150_SRC)/sources.done FORCE
	$(call fingerprint,$(G150_SRC)/inputs.sha256 $(M1_PATCHES),,)
$(M1_CHAIN)/sources.done: $(M1_CHAIN)/inputs.sha256
	rm -rf $(M1_CHAIN)/rtl $(M1_CHAIN)/tb $(M1_CHAIN)/model $(M1_CHAIN)/tests $@
	cp -r $(G150_SRC)/rtl $(G150_SRC)/tb $(G150_SRC)/model $(G150_SRC)/tests $(M1_CHAIN)/
	for patch in $(M1_PATCHES); do patch -p1 -s -d $(M1_CHAIN) < $$patch || exit 1; done
	touch $@

# The stepping's own copy, with the fixes over the patched copy
m1_sources: $(M1_SRC)/sources.done
$(eval $(call fixed_copy,$(M1_CHAIN),$(M1_SRC),$(M1_FIXES)))

# Each target needs the fixed sources first; the sub-make decides the rest
m1_synth m1_place m1_cts m1_route: $(M1_SRC)/sources.done
	$(M1_MAKE) $(patsubst m1_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
M1_LEVEL_FILES := $(addprefix $(M1_LEVEL_DIR)/$(M1_NAME).,odb def v spef gds)
m1_final: $(M1_LEVEL_DIR)/files.done
$(M1_LEVEL_DIR)/files.done: $(M1_SRC)/sources.done FORCE
	$(M1_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(M1_BUILD)/final/$(DESIGN).$$kind $(M1_LEVEL_DIR)/$(M1_NAME).$$kind || \
	  cp $(M1_BUILD)/final/$(DESIGN).$$kind $(M1_LEVEL_DIR)/$(M1_NAME).$$kind; done
	@touch $@
$(M1_LEVEL_FILES): $(M1_LEVEL_DIR)/files.done ;

# The project's own checks on the routed stepping, the spare check with them
m1_own_checks: m1_final
	$(M1_MAKE) own_checks check_spares

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
m1_classes: m1_final
	$(M1_MAKE) path_classes CLASS_DB=$(M1_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 CLASS_DIR=$(M1_BUILD)/classes/place
	$(M1_MAKE) path_classes CLASS_DB=$(M1_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(M1_BUILD)/classes/cts
	$(M1_MAKE) path_classes CLASS_DB=$(M1_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(M1_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(M1_BUILD)/classes/routed
	$(M1_MAKE) path_classes CLASS_DIR=$(M1_BUILD)/classes/final

# The bench, mutants and coverage on the stepping's RTL
M1_FUNCTION_OUT ?= build/signoff/$(M1_NAME).function
m1_function: $(M1_SRC)/sources.done
	signoff run signoff/$(M1_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(M1_FUNCTION_OUT)

# Constraints and taps before routing
M1_EARLY_OUT ?= build/signoff/$(M1_NAME).early
m1_early: m1_place
	signoff run signoff/$(M1_NAME).toml --early $(M1_BUILD)/flow/place/$(DESIGN).def --out $(M1_EARLY_OUT)

# Whole sign-off of the stepping, which holds its ports, pins and outline to
# the grade's routed layout
M1_SIGNOFF_OUT ?= build/signoff/$(M1_NAME)
m1_signoff: m1_final m1_own_checks g150_final
	@mkdir -p $(dir $(M1_SIGNOFF_OUT))
	@echo "sign-off of $(M1_NAME): running, log in $(M1_SIGNOFF_OUT).log"
	@signoff run signoff/$(M1_NAME).toml --out $(M1_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(M1_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(M1_SIGNOFF_OUT).log; exit $$status

# Hand-off views, as for the other revisions
$(eval $(call handoff_revision,m1,$(M1_NAME),$(M1_LEVEL_DIR),grade150/func.sdc,$(HANDOFF_DIR)/$(M1_NAME)))
handoff: handoff_m1
handoff_check: handoff_check_m1
pin_tables: pin_table_m1
