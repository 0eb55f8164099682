# Third revision (seamark_dhc_floor): the threshold floors, laid out anew
# from synthesis at 8.333 ns in the base's die with the second stepping's
# pins and constraints and the grade's spare cells. The stages are the base's
# rules, run in a sub-make with GRADE=floor, which includes
# grade150/config.mk and eco/floor/config.mk and builds under build/floor.
# The functional ECO on the second stepping's database that this layout
# replaces keeps its make file (eco/floor/floor.mk) and scripts, which the
# build no longer includes.

FLOOR_NAME := $(DESIGN)_floor
FLOOR_BUILD := build/floor
FLOOR_LEVEL_DIR := $(FLOOR_BUILD)/level
FLOOR_MAKE = $(MAKE) --no-print-directory GRADE=floor

FLOOR_CHAIN := $(FLOOR_BUILD)/chain
FLOOR_SRC := $(FLOOR_BUILD)/src
FLOOR_PATCHES := eco/floor/rtl.patch eco/floor/tb.patch eco/floor/model.patch
FLOOR_FIXES := eco/floor/fixes_rtl.patch eco/floor/fixes_tb.patch
FLOOR_BASE_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv model/*.py))

.PHONY: floor_chain floor_sources floor_synth floor_place floor_cts floor_route floor_final floor_own_checks \
  floor_classes floor_function floor_early floor_signoff

# Patched copy of the RTL, bench and model, with the revision's cases. The
# grade copies it as it is, without the fixes below.
floor_chain: $(FLOOR_CHAIN)/sources.done
$(FLOOR_CHAIN)/inputs.sha256: FORCE
	$(call fingerprint,$(FLOOR_BASE_SOURCES) $(FLOOR_PATCHES),,)
# The memory test's and the vote cache's units and the bench's files for
# them stay out of the copies; only the 512x16 derivative's revisions that
# use them take them
$(FLOOR_CHAIN)/sources.done: $(FLOOR_CHAIN)/inputs.sha256
	rm -rf $(FLOOR_CHAIN)/rtl $(FLOOR_CHAIN)/tb $(FLOOR_CHAIN)/model $(FLOOR_CHAIN)/tests $@
	mkdir -p $(FLOOR_CHAIN)/tests
	cp -r rtl tb model $(FLOOR_CHAIN)/
	rm -rf $(FLOOR_CHAIN)/rtl/mbist $(FLOOR_CHAIN)/tb/mbist $(FLOOR_CHAIN)/rtl/lp $(FLOOR_CHAIN)/tb/lp
	for patch in $(FLOOR_PATCHES); do patch -p1 -s -d $(FLOOR_CHAIN) < $$patch || exit 1; done
	python3 $(FLOOR_CHAIN)/model/make_cases.py $(FLOOR_CHAIN)/tests/cases > $(FLOOR_CHAIN)/cases.log
	@cat $(FLOOR_CHAIN)/cases.log
	touch $@

# The revision's own copy, with the fixes over the patched copy
floor_sources: $(FLOOR_SRC)/sources.done
$(eval $(call fixed_copy,$(FLOOR_CHAIN),$(FLOOR_SRC),$(FLOOR_FIXES)))

# Each target needs the fixed sources first; the sub-make decides the rest
floor_synth floor_place floor_cts floor_route: $(FLOOR_SRC)/sources.done
	$(FLOOR_MAKE) $(patsubst floor_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
FLOOR_LEVEL_FILES := $(addprefix $(FLOOR_LEVEL_DIR)/$(FLOOR_NAME).,odb def v spef gds)
floor_final: $(FLOOR_LEVEL_DIR)/files.done
$(FLOOR_LEVEL_DIR)/files.done: $(FLOOR_SRC)/sources.done FORCE
	$(FLOOR_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(FLOOR_BUILD)/final/$(DESIGN).$$kind $(FLOOR_LEVEL_DIR)/$(FLOOR_NAME).$$kind || \
	  cp $(FLOOR_BUILD)/final/$(DESIGN).$$kind $(FLOOR_LEVEL_DIR)/$(FLOOR_NAME).$$kind; done
	@touch $@
$(FLOOR_LEVEL_FILES): $(FLOOR_LEVEL_DIR)/files.done ;

# The project's own checks on the routed revision, the spare check with them
floor_own_checks: floor_final
	$(FLOOR_MAKE) own_checks check_spares

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
floor_classes: floor_final
	$(FLOOR_MAKE) path_classes CLASS_DB=$(FLOOR_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 \
	  CLASS_DIR=$(FLOOR_BUILD)/classes/place
	$(FLOOR_MAKE) path_classes CLASS_DB=$(FLOOR_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(FLOOR_BUILD)/classes/cts
	$(FLOOR_MAKE) path_classes CLASS_DB=$(FLOOR_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(FLOOR_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(FLOOR_BUILD)/classes/routed
	$(FLOOR_MAKE) path_classes CLASS_DIR=$(FLOOR_BUILD)/classes/final

# The bench, mutants and coverage on the revision's RTL
FLOOR_FUNCTION_OUT ?= build/signoff/$(FLOOR_NAME)_function
floor_function: $(FLOOR_SRC)/sources.done
	signoff run signoff/$(FLOOR_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(FLOOR_FUNCTION_OUT)

# Constraints and taps before routing
FLOOR_EARLY_OUT ?= build/signoff/$(FLOOR_NAME).early
floor_early: floor_place
	signoff run signoff/$(FLOOR_NAME).toml --early $(FLOOR_BUILD)/flow/place/$(DESIGN).def --out $(FLOOR_EARLY_OUT)

# Whole sign-off of the revision, which holds its ports, pins and outline to
# the second stepping's routed layout
FLOOR_SIGNOFF_OUT ?= build/signoff/$(FLOOR_NAME)
floor_signoff: floor_final floor_own_checks $(ECO_FINAL_DIR)/$(ECO_NAME).def
	@mkdir -p $(dir $(FLOOR_SIGNOFF_OUT))
	@echo "sign-off of $(FLOOR_NAME): running, log in $(FLOOR_SIGNOFF_OUT).log"
	@signoff run signoff/$(FLOOR_NAME).toml --out $(FLOOR_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(FLOOR_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; cat $(FLOOR_SIGNOFF_OUT).log; exit $$status
