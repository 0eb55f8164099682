# Testbench runs of the power recovery revision in the project's simulator:
# the memory test's fault runs with the bench's own SRAM core, and the bad
# cases that the bench and the bank's assertion must each reject

ifndef SIM_COMMAND
include tools/sim.mk
endif

X16LP_BENCH_DIR := $(X16LP_BUILD)/bench

# The SRAM model of sign-off's [[macro]] entry: the fault model around the
# bench's own core. The kit's core is never on the list, so that no second
# module of that name can stand in for it.
X16LP_SRAM_MODEL := tb/mbist/dhc_fault_pkg.sv tb/lp/dhc_sram_log_pkg.sv tb/mbist/dhc_fault_sram.sv tb/lp/dhc_sram_core.sv
X16LP_KIT_CORE := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
X16LP_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
X16LP_BENCH_FILES := $(X16LP_SRC)/tb/dhc_reference.sv $(X16LP_SRC)/tb/seamark_dhc_tb.sv

# One run of the revision's bench on the RTL of a source folder, with the
# simulator's exit status and the bench's verdict in the log's last line
# $(1) log, $(2) source folder of the RTL, $(3) SRAM model, $(4) plusargs
define x16lp_bench_run
mkdir -p $(dir $(1)); \
  $(call SIM_COMMAND,seamark_dhc_tb,$(2)/rtl/*.sv $(3) $(X16LP_BENCH_FILES) $(4),$(X16LP_CELL_MODELS),$(X16LP_SRC)/tb $(2)/rtl) \
  > $(1) 2>&1; echo "exit $$?" >> $(1)
endef

.PHONY: x16lp_bench_checks x16lp_faults x16lp_bench_on_x16m x16lp_no_write_back_bad x16lp_kit_core_bad

x16lp_bench_checks: x16lp_faults x16lp_bench_on_x16m x16lp_no_write_back_bad x16lp_kit_core_bad

# The memory test's 45 fault runs on this revision, each in the fault model
# around the bench's own core; every run must report the first failure that
# the element table predicts
x16lp_faults: $(X16LP_SRC)/sources.done
	@$(MAKE) --no-print-directory mbist_faults MBIST_FAULT_SRC=$(X16LP_SRC) MBIST_FAULT_DIR=$(X16LP_BENCH_DIR)/faults \
	  MBIST_FAULT_NEEDS=$(X16LP_SRC)/sources.done 'MBIST_FAULT_BENCH=$(X16LP_SRAM_MODEL) $$(1)/tb/dhc_reference.sv $$(1)/tb/seamark_dhc_tb.sv' \
	  'MBIST_FAULT_LIBRARY=$(X16LP_CELL_MODELS)'

# The revision's bench must fail on the memory test revision's RTL, on its
# REVISION code
x16lp_bench_on_x16m: $(X16LP_SRC)/sources.done $(X16M_SRC)/sources.done
	@$(call x16lp_bench_run,$(X16LP_BENCH_DIR)/on_x16m.log,$(X16M_SRC),$(X16LP_SRAM_MODEL),+test=revision)
	@if grep -q "^BENCH PASS$$" $(X16LP_BENCH_DIR)/on_x16m.log; then \
	  echo "the revision's bench passed on the memory test revision"; exit 1; fi
	@grep -m 1 "REVISION reads 01027800" $(X16LP_BENCH_DIR)/on_x16m.log || \
	  { echo "the revision's bench failed on the memory test revision, but not on REVISION"; \
	    tail -n 5 $(X16LP_BENCH_DIR)/on_x16m.log; exit 1; }
	@echo "the revision's bench rejected the memory test revision's REVISION, as it must"

# A copy of the revision whose banks have no write-back register: the bench's
# count comparison must fail on it with every assertion off, and the bank's
# own assertion must fail on it with the comparison left as it is. Both
# runs take the directed case of the word replaced at a tile's end.
X16LP_NO_WRITE_BACK := tests/cases/lp_no_write_back.patch
X16LP_NO_WRITE_BACK_COPY := $(X16LP_BENCH_DIR)/no_write_back
X16LP_NO_WRITE_BACK_ASSERTION := dhc_hist_bank.sv
X16LP_COUNT_MESSAGE := the reference count is
x16lp_no_write_back_bad: $(X16LP_SRC)/sources.done $(X16LP_NO_WRITE_BACK)
	@rm -rf $(X16LP_NO_WRITE_BACK_COPY) && mkdir -p $(X16LP_NO_WRITE_BACK_COPY)
	@cp -r $(X16LP_SRC)/rtl $(X16LP_NO_WRITE_BACK_COPY)/
	@patch -p1 -s -d $(X16LP_NO_WRITE_BACK_COPY) < $(X16LP_NO_WRITE_BACK)
	@$(call x16lp_bench_run,$(X16LP_BENCH_DIR)/no_write_back_compare.log,$(X16LP_NO_WRITE_BACK_COPY),$(X16LP_SRAM_MODEL),+test=cache_forward +no_assertions)
	@if grep -q "^BENCH PASS$$" $(X16LP_BENCH_DIR)/no_write_back_compare.log; then \
	  echo "the bench passed a bank without its write-back register"; exit 1; fi
	@if grep -i "assert" $(X16LP_BENCH_DIR)/no_write_back_compare.log; then \
	  echo "an assertion fired in the run that was to have none"; exit 1; fi
	@grep -m 1 "$(X16LP_COUNT_MESSAGE)" $(X16LP_BENCH_DIR)/no_write_back_compare.log || \
	  { echo "the bench failed a bank without its write-back register, but not on its count comparison"; \
	    tail -n 5 $(X16LP_BENCH_DIR)/no_write_back_compare.log; exit 1; }
	@echo "the count comparison alone rejected a bank without its write-back register, as it must"
	@$(call x16lp_bench_run,$(X16LP_BENCH_DIR)/no_write_back_assertion.log,$(X16LP_NO_WRITE_BACK_COPY),$(X16LP_SRAM_MODEL),+test=cache_forward)
	@if grep -q "^BENCH PASS$$" $(X16LP_BENCH_DIR)/no_write_back_assertion.log; then \
	  echo "the bench passed a bank without its write-back register"; exit 1; fi
	@grep -i "assert" $(X16LP_BENCH_DIR)/no_write_back_assertion.log | grep -m 1 "$(X16LP_NO_WRITE_BACK_ASSERTION)" || \
	  { echo "the run failed, but not on the assertion in $(X16LP_NO_WRITE_BACK_ASSERTION)"; \
	    tail -n 5 $(X16LP_BENCH_DIR)/no_write_back_assertion.log; exit 1; }
	@echo "the bank's assertion rejected a bank without its write-back register, as it must"

# With the kit's core in place of the bench's own, every run must fail at
# once, so that the SRAM figure and the pass reads can never rest on a core
# that reports nothing
x16lp_kit_core_bad: $(X16LP_SRC)/sources.done
	@$(call x16lp_bench_run,$(X16LP_BENCH_DIR)/kit_core.log,$(X16LP_SRC),$(filter-out tb/lp/dhc_sram_core.sv,$(X16LP_SRAM_MODEL)) $(X16LP_KIT_CORE),+test=revision)
	@if grep -q "^BENCH PASS$$" $(X16LP_BENCH_DIR)/kit_core.log; then \
	  echo "the bench passed with the kit's SRAM core"; exit 1; fi
	@grep -m 1 "SRAM cores of the bench found their bank" $(X16LP_BENCH_DIR)/kit_core.log || \
	  { echo "the bench failed with the kit's SRAM core, but not on its core check"; \
	    tail -n 5 $(X16LP_BENCH_DIR)/kit_core.log; exit 1; }
	@echo "the bench rejected the kit's SRAM core, as it must"
