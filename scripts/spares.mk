# Spare cell check of the routed layout

SPARE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SPARE_REACH ?= 400
SPARE_CLUSTERS ?= 20 40
# 1 for a metal stepping, whose used spares are listed instead of failing
SPARE_USED_ALLOWED ?= 0
# 1 fails on a spare inside an SRAM stack's box; the speed grade's layout
# has one at the east stack's channel mouth, so there it is only reported
SPARE_STACKS_FREE ?= 0
SPARE_CHECK = python3 scripts/check_spares.py --lef $(CELL_LEF) $(SRAM_LEF) --cluster "$(SPARE_CLUSTER)" \
  --tie $(SPARE_TIE) --free-tie $(SPARE_FREE_TIE) --tie-fanout $(SPARE_TIE_FANOUT) \
  --reach $(SPARE_REACH) --clusters $(SPARE_CLUSTERS) $(if $(filter 1,$(SPARE_STACKS_FREE)),--stacks-free)

.PHONY: check_spares check_spares_bad

# Spares by kind and cluster, their ties, and each kind's reach over the logic
check_spares: $(SPARE_DEF)
	@mkdir -p $(FLOW_DIR)
	@$(SPARE_CHECK) $(if $(filter 1,$(SPARE_USED_ALLOWED)),--used-allowed) --report $(FLOW_DIR)/spares.rpt $<

# The same check must reject a copy without one cluster's NAND2 spares, with
# an inverter's input moved from its tie onto a logic net and an XOR2 moved
# onto an SRAM
check_spares_bad: $(SPARE_DEF)
	@mkdir -p $(FLOW_DIR)
	@python3 tests/cases/spares_bad.py $< $(FLOW_DIR)/spares_bad.def
	@if $(SPARE_CHECK) --stacks-free $(FLOW_DIR)/spares_bad.def > $(FLOW_DIR)/check_spares_bad.log 2>&1; then \
	  echo "check_spares passed a DEF with missing, untied and misplaced spares"; exit 1; fi
	@grep -E "^FAIL (missing kind|untied input|spare in a stack): " $(FLOW_DIR)/check_spares_bad.log
	@grep -qE "^FAIL missing kind: spare_[0-9]+ has no nand2_1 " $(FLOW_DIR)/check_spares_bad.log && \
	  grep -qE "^FAIL untied input: spare_[0-9]+_inv_1_[0-9]+/[A-Z0-9_]+ is on net " $(FLOW_DIR)/check_spares_bad.log && \
	  grep -qE "^FAIL spare in a stack: spare_[0-9]+_xor2_1_[0-9]+ at " $(FLOW_DIR)/check_spares_bad.log || \
	  { echo "check_spares failed, but not on all of the missing NAND2 spares, the untied input and the spare on an SRAM"; exit 1; }
	@echo "check_spares rejected the missing, untied and misplaced spares, as it must"
