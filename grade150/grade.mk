# Speed grade 150 MHz (seamark_dhc_150): the third revision's RTL with the
# grade's own patch, laid out anew at 6.667 ns with spare cells. The stages
# are the base's rules, run in a sub-make with GRADE=150, which includes
# grade150/config.mk and builds under build/g150.

G150_NAME := $(DESIGN)_150
G150_BUILD := build/g150
G150_LEVEL_DIR := $(G150_BUILD)/level
G150_MAKE = $(MAKE) --no-print-directory GRADE=150

G150_SRC := $(G150_BUILD)/src
G150_PATCHES := grade150/rtl.patch grade150/invariant.patch

.PHONY: g150_function g150_sources g150_synth g150_place g150_cts g150_route g150_final g150_own_checks g150_classes g150_signoff g150_early

# The third revision's patched copy, without its fixes, with the grade's
# patch over it. The bench, model and cases stay the third revision's.
g150_sources: $(G150_SRC)/sources.done
$(G150_SRC)/inputs.sha256: $(FLOOR_CHAIN)/sources.done FORCE
	$(call fingerprint,$(FLOOR_CHAIN)/inputs.sha256 $(G150_PATCHES),,)
$(G150_SRC)/sources.done: $(G150_SRC)/inputs.sha256
	rm -rf $(G150_SRC)/rtl $(G150_SRC)/tb $(G150_SRC)/model $(G150_SRC)/tests $@
	cp -r $(FLOOR_CHAIN)/rtl $(FLOOR_CHAIN)/tb $(FLOOR_CHAIN)/model $(FLOOR_CHAIN)/tests $(G150_SRC)/
	for patch in $(G150_PATCHES); do patch -p1 -s -d $(G150_SRC) < $$patch || exit 1; done
	touch $@

# Each target needs the patched sources first; the sub-make decides the rest
g150_synth g150_place g150_cts g150_route: $(G150_SRC)/sources.done
	$(G150_MAKE) $(patsubst g150_%,%,$@)

# Final database, DEF, netlist, parasitics and GDS under the level's name,
# copied only where they changed
G150_LEVEL_FILES := $(addprefix $(G150_LEVEL_DIR)/$(G150_NAME).,odb def v spef gds)
g150_final: $(G150_LEVEL_DIR)/files.done
$(G150_LEVEL_DIR)/files.done: $(G150_SRC)/sources.done FORCE
	$(G150_MAKE) final gds routed_picture
	@mkdir -p $(@D)
	@for kind in odb def v spef gds; do \
	  cmp -s $(G150_BUILD)/final/$(DESIGN).$$kind $(G150_LEVEL_DIR)/$(G150_NAME).$$kind || \
	  cp $(G150_BUILD)/final/$(DESIGN).$$kind $(G150_LEVEL_DIR)/$(G150_NAME).$$kind; done
	@touch $@
$(G150_LEVEL_FILES): $(G150_LEVEL_DIR)/files.done ;

# The project's own checks on the routed grade, the spare check with them
g150_own_checks: g150_final
	$(G150_MAKE) own_checks check_spares

# Worst path of each path class at each stage: placed (ideal clocks), after
# the clock tree, routed before repair, and final
g150_classes: g150_final
	$(G150_MAKE) path_classes CLASS_DB=$(G150_BUILD)/flow/place/$(DESIGN).odb CLASS_SPEF= CLASS_CLOCKS=0 CLASS_DIR=$(G150_BUILD)/classes/place
	$(G150_MAKE) path_classes CLASS_DB=$(G150_BUILD)/flow/cts/$(DESIGN).odb CLASS_SPEF= CLASS_DIR=$(G150_BUILD)/classes/cts
	$(G150_MAKE) path_classes CLASS_DB=$(G150_BUILD)/flow/route/$(DESIGN).odb CLASS_SPEF=$(G150_BUILD)/flow/repair/before.spef \
	  CLASS_DIR=$(G150_BUILD)/classes/routed
	$(G150_MAKE) path_classes CLASS_DIR=$(G150_BUILD)/classes/final

# The bench, mutants and coverage on the grade's RTL
G150_FUNCTION_OUT ?= build/signoff/$(G150_NAME).function
g150_function: $(G150_SRC)/sources.done
	signoff run signoff/$(G150_NAME).toml --only lock,design,bench,mutants,coverage -j 8 --out $(G150_FUNCTION_OUT)

# Constraints and taps before routing
G150_EARLY_OUT ?= build/signoff/$(G150_NAME).early
g150_early: g150_place
	signoff run signoff/$(G150_NAME).toml --early $(G150_BUILD)/flow/place/$(DESIGN).def --out $(G150_EARLY_OUT)

# Whole sign-off of the grade
G150_SIGNOFF_OUT ?= build/signoff/$(G150_NAME)
g150_signoff: g150_final g150_own_checks $(ECO_FINAL_DIR)/$(ECO_NAME).def
	@mkdir -p $(dir $(G150_SIGNOFF_OUT))
	@echo "sign-off of $(G150_NAME): running, log in $(G150_SIGNOFF_OUT).log"
	@signoff run signoff/$(G150_NAME).toml --out $(G150_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(G150_SIGNOFF_OUT).log 2>&1; status=$$?; cat $(G150_SIGNOFF_OUT).log; exit $$status

# Hand-off views, as for the other revisions
$(eval $(call handoff_revision,g150,$(G150_NAME),$(G150_LEVEL_DIR),grade150/func.sdc,$(HANDOFF_DIR)/$(G150_NAME)))
handoff: handoff_g150
handoff_check: handoff_check_g150
pin_tables: pin_table_g150
