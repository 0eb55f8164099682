# Scan shift and four-state simulations of the RTL and the routed netlist

include tools/sim.mk

FINAL_DIR ?= build/final
CHECKS_DIR ?= build/simchecks
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/$(SRAM_NAME).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_INCLUDE := $(CHECKS_DIR)/scan/scan_chains.svh
SCAN_CUT_CHAIN := 3
SCAN_FLOPS_INCLUDE := $(CHECKS_DIR)/scan/scan_flops.svh
SCAN_EXIT_FLOPS := u_reg_if u_reg_reset u_core_reset u_reg_file.u_request_sync u_reg_file.ack u_reg_file.enable \
  $(SCAN_EXIT_EXTRA_FLOPS)
SCAN_EXIT_PLUSARGS ?=
SCAN_UNRESET := u_reg_if
FLOATING_PORT := dfr_ready

.PHONY: scan_check scan_check_bad scan_exit_check scan_exit_check_bad four_state_check four_state_check_bad long_bench \
  invariant_check invariant_check_bad

# One simulation with its log and run time, and the log's result lines
# $(1) run name, $(2) top, $(3) sources, $(4) include folders
define simulate
mkdir -p $(CHECKS_DIR); start=$$(date +%s%N); \
  $(call SIM_COMMAND,$(2),$(3),$(SIM_MODELS),$(4)) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( ($$(date +%s%N) - start) / 1000000 )) ms exit $$status" > $(CHECKS_DIR)/$(1).time; \
  grep -E "^(chain|before|checked|loaded|leave|reg_ack|read back|  .* (holds|reads|no acknowledge)|[a-z_]+ (known|unknown)|SCAN|FOUR|RECORD|.*FAIL)" $(CHECKS_DIR)/$(1).log; \
  cat $(CHECKS_DIR)/$(1).time; [ $$status -eq 0 ]
endef

# Chain lengths traced from the routed netlist
$(SCAN_INCLUDE): $(FINAL_NETLIST) scripts/netlist_trace.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_trace.py chains $< $@ > $(@D)/chains.log; status=$$?; cat $(@D)/chains.log; exit $$status

# Every chain shifts a pattern through in exactly its length
scan_check: $(SCAN_INCLUDE) $(FINAL_NETLIST) scripts/scan_shift_tb.sv
	@$(call simulate,scan_shift,scan_shift_tb,$(FINAL_NETLIST) scripts/scan_shift_tb.sv,$(CHECKS_DIR)/scan)

# The same check must reject a copy with one chain link cut
scan_check_bad: $(SCAN_INCLUDE) $(FINAL_NETLIST) scripts/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/netlist_trace.py cut $(FINAL_NETLIST) $(CHECKS_DIR)/bad/cut_chain.v --chain $(SCAN_CUT_CHAIN)
	@if $(call simulate,scan_shift_bad,scan_shift_tb,$(CHECKS_DIR)/bad/cut_chain.v scripts/scan_shift_tb.sv,$(CHECKS_DIR)/scan); then \
	  echo "scan_check passed a netlist with a cut chain"; exit 1; fi
	@grep -q "^chain $(SCAN_CUT_CHAIN) on clk: .*FAIL" $(CHECKS_DIR)/scan_shift_bad.log && \
	  grep -q "SCAN SHIFT FAIL: 1 of 8 chains" $(CHECKS_DIR)/scan_shift_bad.log || \
	  { echo "scan_check failed, but not on chain $(SCAN_CUT_CHAIN) alone"; exit 1; }
	@echo "scan_check rejected the cut chain $(SCAN_CUT_CHAIN), as it must"

# Chain positions of the register port's flops and both reset synchronizers
$(SCAN_FLOPS_INCLUDE): $(FINAL_NETLIST) scripts/netlist_trace.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_trace.py flops $< $@ --select $(SCAN_EXIT_FLOPS) > $(@D)/flops.log; status=$$?; cat $(@D)/flops.log; exit $$status

# A write left pending by scan must not survive leaving test mode with both
# resets. The same exit with rst_n alone is run for the record and passes
# whatever it shows, unless it can't run.
SCAN_EXIT_SOURCES := scripts/scan_exit_tb.sv
scan_exit_check: $(SCAN_INCLUDE) $(SCAN_FLOPS_INCLUDE) $(FINAL_NETLIST) $(SCAN_EXIT_SOURCES)
	@result=0; \
	echo "both resets:"; $(call simulate,scan_exit,scan_exit_tb,$(FINAL_NETLIST) $(SCAN_EXIT_SOURCES) $(SCAN_EXIT_PLUSARGS),$(CHECKS_DIR)/scan) || result=1; \
	echo "rst_n alone, for the record:"; $(call simulate,scan_exit_core_reset,scan_exit_core_reset_tb,$(FINAL_NETLIST) $(SCAN_EXIT_SOURCES) $(SCAN_EXIT_PLUSARGS),$(CHECKS_DIR)/scan) && \
	  grep -q "^RECORD rst_n alone: .* registers differ" $(CHECKS_DIR)/scan_exit_core_reset.log || result=1; \
	exit $$result

# The same check must reject a copy whose register interface has lost its reset
scan_exit_check_bad: $(SCAN_INCLUDE) $(SCAN_FLOPS_INCLUDE) $(FINAL_NETLIST) $(SCAN_EXIT_SOURCES)
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/netlist_trace.py unreset $(FINAL_NETLIST) $(CHECKS_DIR)/bad/unreset.v --select $(SCAN_UNRESET)
	@if $(call simulate,scan_exit_bad,scan_exit_tb,$(CHECKS_DIR)/bad/unreset.v $(SCAN_EXIT_SOURCES) $(SCAN_EXIT_PLUSARGS),$(CHECKS_DIR)/scan); then \
	  echo "scan_exit_check passed a netlist whose $(SCAN_UNRESET) has no reset"; exit 1; fi
	@grep -q "^reg_ack: .*FAIL" $(CHECKS_DIR)/scan_exit_bad.log && \
	  grep -q "^read back: .*FAIL" $(CHECKS_DIR)/scan_exit_bad.log || \
	  { echo "scan_exit_check failed, but not on both the acknowledge and a changed register"; exit 1; }
	@echo "scan_exit_check rejected $(SCAN_UNRESET) without reset, as it must"

# No control output unknown after reset, on the RTL and on the routed netlist
four_state_check: $(FINAL_NETLIST) $(RTL_SOURCES) scripts/four_state_tb.sv
	@result=0; \
	echo "RTL:"; $(call simulate,four_state_rtl,four_state_tb,$(RTL_SOURCES) scripts/four_state_tb.sv,) || result=1; \
	echo "routed netlist:"; $(call simulate,four_state_netlist,four_state_tb,$(FINAL_NETLIST) scripts/four_state_tb.sv,) || result=1; \
	exit $$result

# The same check must reject a copy whose output flop takes its data from an undriven net
four_state_check_bad: $(FINAL_NETLIST) scripts/four_state_tb.sv
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 scripts/netlist_trace.py float $(FINAL_NETLIST) $(CHECKS_DIR)/bad/floating.v --port $(FLOATING_PORT)
	@if $(call simulate,four_state_bad,four_state_tb,$(CHECKS_DIR)/bad/floating.v scripts/four_state_tb.sv,); then \
	  echo "four_state_check passed a netlist with an undriven flop input"; exit 1; fi
	@grep -q "^$(FLOATING_PORT) unknown in .*FAIL" $(CHECKS_DIR)/four_state_bad.log || \
	  { echo "four_state_check failed, but not on $(FLOATING_PORT)"; exit 1; }
	@echo "four_state_check rejected the unknown $(FLOATING_PORT), as it must"

# Long testbench run, in make signoff only: 1,024 tiles reach bit 10 of the
# tile counters, about 4.2 million cycles, far over the bench list's time
LONG_BENCH_DIR ?= build/long_bench
LONG_BENCH_SOURCES := tb/dhc_reference.sv tb/seamark_dhc_tb.sv
long_bench: $(RTL_SOURCES) $(LONG_BENCH_SOURCES)
	@mkdir -p $(LONG_BENCH_DIR)
	@start=$$(date +%s); \
	  $(call SIM_COMMAND,seamark_dhc_tb,$(RTL_SOURCES) $(LONG_BENCH_SOURCES) +test=tile_count,$(SIM_MODELS),tb rtl) \
	  > $(LONG_BENCH_DIR)/tile_count.log 2>&1; status=$$?; \
	  echo "tile_count $$(( $$(date +%s) - start )) s exit $$status"; \
	  grep -E "tiles in and back|IN_TILES|RET_TILES|PASS_MAX|BENCH" $(LONG_BENCH_DIR)/tile_count.log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(LONG_BENCH_DIR)/tile_count.log

# Pending pass bound of the grade's input stage, in the workload run at the
# grade's clock. The bench checks only the ports, and the bound's assertion
# is what fails on a copy with the fault of tests/cases/invariant_bad.patch.
INVARIANT_DIR = $(CHECKS_DIR)/invariant
INVARIANT_NAME := at_most_one_pending_pass
INVARIANT_MESSAGE := at most one pending pass:
INVARIANT_FAULT := tests/cases/invariant_bad.patch
INVARIANT_RTL := $(notdir $(sort $(wildcard rtl/*.sv)))
INVARIANT_BENCH := tb/dhc_reference.sv tb/seamark_dhc_tb.sv
INVARIANT_RUN := +test=workload +period_ns=6.667

# One workload run on a source folder, with its run time and result lines
# $(1) run name, $(2) source folder
define invariant_run
mkdir -p $(INVARIANT_DIR); start=$$(date +%s); \
  $(call SIM_COMMAND,seamark_dhc_tb,$(addprefix $(2)/rtl/,$(INVARIANT_RTL)) $(addprefix $(2)/,$(INVARIANT_BENCH)) \
  $(INVARIANT_RUN),$(SIM_MODELS),$(2)/tb $(2)/rtl) > $(INVARIANT_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status, $$(grep -c "$(INVARIANT_MESSAGE)" $(INVARIANT_DIR)/$(1).log) bound failures"; \
  grep -m 1 "$(INVARIANT_MESSAGE)" $(INVARIANT_DIR)/$(1).log; grep -E "^(FIGURE|BENCH)" $(INVARIANT_DIR)/$(1).log; \
  [ $$status -eq 0 ]
endef

invariant_check: g150_sources
	@grep -q "$(INVARIANT_NAME)" $(G150_SRC)/rtl/dhc_input_stage.sv || \
	  { echo "the grade's input stage has no $(INVARIANT_NAME) assertion"; exit 1; }
	@$(call invariant_run,invariant,$(G150_SRC)) && \
	  [ "$$(tail -n 1 $(INVARIANT_DIR)/invariant.log)" = "BENCH PASS" ] && \
	  ! grep -q "$(INVARIANT_MESSAGE)" $(INVARIANT_DIR)/invariant.log || \
	  { echo "the workload run failed on the grade's sources"; exit 1; }

# The same run must fail on the bound's own message with the fault applied
invariant_check_bad: g150_sources $(INVARIANT_FAULT)
	@rm -rf $(INVARIANT_DIR)/bad && mkdir -p $(INVARIANT_DIR)/bad
	@cp -r $(G150_SRC)/rtl $(G150_SRC)/tb $(INVARIANT_DIR)/bad/
	@patch -p1 -s -d $(INVARIANT_DIR)/bad < $(INVARIANT_FAULT)
	@if $(call invariant_run,invariant_bad,$(INVARIANT_DIR)/bad); then \
	  echo "the workload run passed with the fault of $(INVARIANT_FAULT)"; exit 1; fi
	@grep -q "$(INVARIANT_MESSAGE)" $(INVARIANT_DIR)/invariant_bad.log || \
	  { echo "the workload run failed, but not on $(INVARIANT_NAME)"; exit 1; }
	@echo "$(INVARIANT_NAME) caught the fault of $(INVARIANT_FAULT), as it must"
