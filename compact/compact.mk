# Compact derivative (seamark_dhc_compact): the speed grade's RTL with the
# derivative's REVISION patch, laid out anew at 8.333 ns in a smaller die
# with spare cells. The stages are the base's rules, run in a sub-make with
# GRADE=compact, which includes grade150/config.mk and compact/config.mk and
# builds under build/compact.

COMPACT_NAME := $(DESIGN)_compact
COMPACT_BUILD := build/compact
COMPACT_LEVEL_DIR := $(COMPACT_BUILD)/level
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact

COMPACT_CHAIN := $(COMPACT_BUILD)/chain
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCHES := compact/rtl.patch compact/tb.patch
COMPACT_FIXES := compact/fixes_rtl.patch compact/fixes_tb.patch

.PHONY: compact_chain compact_sources compact_synth compact_place compact_cts compact_route compact_final compact_own_checks \
  compact_classes compact_function compact_early compact_signoff

# The grade's patched copy with the derivative's patches over it: REVISION
# in the RTL, and its code in the bench. The 512x16 derivative copies it as
# it is, without the fixes below.
compact_chain: $(COMPACT_CHAIN)/sources.done
$(COMPACT_CHAIN)/inputs.sha256: $(G150_SRC)/sources.done FORCE
	$(call fingerprint,$(G150_SRC)/inputs.sha256 $(COMPACT_PATCHES),,)
$(COMPACT_CHAIN)/sources.done: $(COMPACT_CHAIN)/inputs.sha256
	rm -rf $(COMPACT_CHAIN)/rtl $(COMPACT_CHAIN)/tb $(COMPACT_CHAIN)/model $(COMPACT_CHAIN)/tests $@
	cp -r $(G150_SRC)/rtl $(G150_SRC)/tb $(G150_SRC)/model $(G150_SRC)/tests $(COMPACT_CHAIN)/
	for patch in $(COMPACT_PATCHES); do patch -p1 -s -d $(COMPACT_CHAIN) < $$patch || exit 1; done
	touch $@

# The derivative's own copy, with the fixes over the patched copy
compact_sources: $(COMPACT_SRC)/sources.done
$(eval $(call fixed_copy,$(COMPACT_CHAIN),$(COMPACT_SRC),$(COMPACT_FIXES)))

# Each target needs the patched sources first; the sub-make decides the rest
compact_synth compact_place compact_cts compact_route: $(COMPACT_SRC)/sources.done
	$(COMPACT_MAKE) $(patsubst compact_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
COMPACT_LEVEL_FILES := $(addprefix $(COMPACT_LEVEL_DIR)/$(COMPACT_NAME).,odb def v spef gds)
compact_final: $(COMPACT_LEVEL_DIR)/files.done
$(COMPACT_LEVEL_DIR)/files.done: $(COMPACT_SRC)/sources.done FORCE
	$(COMPACT_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(COMPACT_BUILD)/final/$(DESIGN).$$kind $(COMPACT_LEVEL_DIR)/$(COMPACT_NAME).$$kind || \
	  cp $(COMPACT_BUILD)/final/$(DESIGN).$$kind $(COMPACT_LEVEL_DIR)/$(COMPACT_NAME).$$kind; done
	@touch $@
$(COMPACT_LEVEL_FILES): $(COMPACT_LEVEL_DIR)/files.done ;

# The project's own checks on the routed derivative, the spare check with them
compact_own_checks: compact_final
	$(COMPACT_MAKE) own_checks check_spares

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
compact_classes: compact_final
	$(COMPACT_MAKE) path_classes CLASS_DB=$(COMPACT_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 \
	  CLASS_DIR=$(COMPACT_BUILD)/classes/place
	$(COMPACT_MAKE) path_classes CLASS_DB=$(COMPACT_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(COMPACT_BUILD)/classes/cts
	$(COMPACT_MAKE) path_classes CLASS_DB=$(COMPACT_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(COMPACT_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(COMPACT_BUILD)/classes/routed
	$(COMPACT_MAKE) path_classes CLASS_DIR=$(COMPACT_BUILD)/classes/final

# The bench, mutants and coverage on the derivative's RTL
COMPACT_FUNCTION_OUT ?= build/signoff/$(COMPACT_NAME).function
compact_function: $(COMPACT_SRC)/sources.done
	signoff run signoff/$(COMPACT_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(COMPACT_FUNCTION_OUT)

# Constraints and taps before routing
COMPACT_EARLY_OUT ?= build/signoff/$(COMPACT_NAME).early
compact_early: compact_place
	signoff run signoff/$(COMPACT_NAME).toml --early $(COMPACT_BUILD)/flow/place/$(DESIGN).def --out $(COMPACT_EARLY_OUT)

# Whole sign-off of the derivative
COMPACT_SIGNOFF_OUT ?= build/signoff/$(COMPACT_NAME)
compact_signoff: compact_final compact_own_checks
	@mkdir -p $(dir $(COMPACT_SIGNOFF_OUT))
	@echo "sign-off of $(COMPACT_NAME): running, log in $(COMPACT_SIGNOFF_OUT).log"
	@signoff run signoff/$(COMPACT_NAME).toml --out $(COMPACT_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(COMPACT_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(COMPACT_SIGNOFF_OUT).log; exit $$status

# Hand-off views, as for the other revisions
$(eval $(call handoff_revision,compact,$(COMPACT_NAME),$(COMPACT_LEVEL_DIR),eco/func.sdc,$(HANDOFF_DIR)/$(COMPACT_NAME)))
handoff: handoff_compact
handoff_check: handoff_check_compact
pin_tables: pin_table_compact
