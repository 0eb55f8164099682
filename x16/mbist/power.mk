# Power and static drop of the memory test revision at the typical corner,
# on the activity of netlist simulations of the bench

ifndef SIM_COMMAND
include tools/sim.mk
endif

POWER_BUILD ?= build/x16m
POWER_SRC ?= $(POWER_BUILD)/src
POWER_NETLIST ?= $(POWER_BUILD)/final/$(DESIGN).v
POWER_DB ?= $(POWER_BUILD)/final/$(DESIGN).odb
POWER_SPEF ?= $(POWER_BUILD)/final/$(DESIGN).spef
POWER_SDC ?= eco/func.sdc
POWER_DIR ?= build/x16m/power
POWER_LIMIT_MW ?= 25.0
POWER_SRAM := RM_IHPSG13_2P_512x16_c2_bm_bist
POWER_SRAM_LIB ?= $(KIT)/sg13g2_sram/lib/$(POWER_SRAM)_typ_1p20V_25C.lib
POWER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_SRAM_LIB)
# The bench's own SRAM model stands in for the kit's, because the bench
# counts each bank's accesses in it; it plants no fault unless armed.
POWER_BENCH ?= $(POWER_SRC)/tb/dhc_fault_pkg.sv $(POWER_SRC)/tb/dhc_fault_sram.sv $(POWER_SRC)/tb/dhc_reference.sv \
  $(POWER_SRC)/tb/seamark_dhc_tb.sv
POWER_CASES ?= $(POWER_SRC)/tests/cases
POWER_SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_SCOPE := power_window/bench/dut

# Bench runs: the memory test of every bank, the same test of banks 0 to 3
# alone (the bench's fault test with its fault in bank 7, which that test
# leaves out), and the sustained workload
MBIST_RUN ?= +test=mbist_pass
MBIST_WEST_RUN ?= +test=mbist_fault +fault=stuck1 +fault_bank=7 +fault_banks=0f
WORKLOAD_RUN ?= +test=workload

.PHONY: mbist_activity mbist_power mbist_power_all_banks_bad x16_power_workload x16_power_idle

# One netlist simulation that dumps the dut over a window of the run. The
# dump is cut where the window closed, so that its end is the window's end.
# $(1) name, $(2) bench plusargs, $(3) window
define power_simulation
@mkdir -p $(POWER_DIR)
@echo "$(1): simulating, log in $(POWER_DIR)/$(1).log"
@start=$$(date +%s); \
  $(call SIM_COMMAND,power_window,$(POWER_NETLIST) $(POWER_BENCH) scripts/power_window.sv $(2) +cases=$(POWER_CASES) \
  +power_window=$(3) +power_vcd=$(POWER_DIR)/$(1).vcd,$(POWER_SIM_MODELS),$(POWER_SRC)/tb) \
  > $(POWER_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) simulation $$(( $$(date +%s) - start )) s exit $$status"; \
  grep -E "^(POWER WINDOW|BENCH)" $(POWER_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(POWER_DIR)/$(1).log && \
  grep -q "^POWER WINDOW open at" $(POWER_DIR)/$(1).log && ! grep -q "^POWER WINDOW FAIL" $(POWER_DIR)/$(1).log || \
  { echo "$(1): the bench failed or the window never opened"; exit 1; }
@offset=$$(grep -a -b -m 1 '^\$$dumpoff' $(POWER_DIR)/$(1).vcd | cut -d: -f1); \
  if [ -n "$$offset" ]; then truncate -s $$offset $(POWER_DIR)/$(1).vcd; fi
endef

# Power and drop on one dump, with its report and run times, as one shell
# command that fails as the run does. The SRAMs' access power is counted
# from the dump first, because the timer's figure for it rests on
# independent control pins (scripts/sram_power.py). The grid analysis must
# have taken the counted total, so its own figure is checked against it.
# $(1) name of the dump and the report, $(2) name of the simulation log
define power_run
( echo "$(1): power and drop, logs in $(POWER_DIR)/$(1).sram.log and $(1).power.log"; \
  rm -f $(POWER_DIR)/$(1).rpt $(POWER_DIR)/$(1).sram.rpt $(POWER_DIR)/$(1).sram.tsv; start=$$(date +%s); \
  python3 scripts/sram_power.py $(POWER_NETLIST) $(POWER_SRAM_LIB) $(POWER_DIR)/$(1).vcd --scope $(POWER_SCOPE) \
    --log $(POWER_DIR)/$(or $(2),$(1)).log --report $(POWER_DIR)/$(1).sram.rpt --table $(POWER_DIR)/$(1).sram.tsv \
    > $(POWER_DIR)/$(1).sram.log 2>&1; status=$$?; \
  echo "$(1) SRAM count $$(( $$(date +%s) - start )) s exit $$status" > $(POWER_DIR)/$(1).time; \
  if [ $$status -ne 0 ]; then grep -E "FAIL|Error" $(POWER_DIR)/$(1).sram.log; cat $(POWER_DIR)/$(1).time; exit $$status; fi; \
  start=$$(date +%s); \
  POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
  POWER_VCD=$(POWER_DIR)/$(1).vcd POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT_MW=$(POWER_LIMIT_MW) \
  SRAM_POWER_TABLE=$(POWER_DIR)/$(1).sram.tsv REPORT_DIR=$(POWER_DIR) REPORT_NAME=$(1) THREADS=4 \
  $(PNR_COMMAND) scripts/power_drop.tcl > $(POWER_DIR)/$(1).power.log 2>&1; status=$$?; \
  echo "$(1) power run $$(( $$(date +%s) - start )) s exit $$status" >> $(POWER_DIR)/$(1).time; \
  grep -E "^POWER FAIL" $(POWER_DIR)/$(1).power.log; \
  if [ -f $(POWER_DIR)/$(1).rpt ]; then cat $(POWER_DIR)/$(1).rpt; fi; cat $(POWER_DIR)/$(1).time; \
  if [ -f $(POWER_DIR)/$(1).rpt ] && ! awk '/^ *grid power/ { expected = $$3 } \
    /^Total power *:/ { seen++; if (expected == "" || $$4 < 0.99 * expected || $$4 > 1.01 * expected) bad++ } \
    END { exit !(seen == 2 && !bad) }' $(POWER_DIR)/$(1).rpt $(POWER_DIR)/$(1).power.log; then \
    echo "POWER FAIL: the grid analysis did not take the counted total power"; exit 1; fi; \
  exit $$status )
endef

mbist_activity: $(POWER_NETLIST) $(POWER_BENCH) scripts/power_window.sv
	$(call power_simulation,mbist,$(MBIST_RUN),mbist)

mbist_power: mbist_activity $(POWER_DB) $(POWER_SPEF) scripts/power_drop.tcl scripts/sram_power.py
	@$(call power_run,mbist)

# Banks 4 to 7 given the activity of banks 0 to 3, as if all eight ran at
# once; the power run must fail on the power limit, not on a missing input
mbist_power_all_banks_bad: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DB) $(POWER_SPEF) scripts/power_window.sv \
  scripts/power_drop.tcl scripts/sram_power.py scripts/activity_all_banks.py
	$(call power_simulation,mbist_west,$(MBIST_WEST_RUN),mbist)
	python3 scripts/activity_all_banks.py $(POWER_NETLIST) $(POWER_DIR)/mbist_west.vcd $(POWER_DIR)/mbist_all_banks.vcd
	@if $(call power_run,mbist_all_banks,mbist_west); then \
	  echo "the power run passed all eight banks at once"; exit 1; fi
	@grep -q "^POWER DROP FAIL: .*total [0-9.]* mW over" $(POWER_DIR)/mbist_all_banks.rpt || \
	  { echo "the power run failed, but not on the power limit"; exit 1; }
	@echo "the power run rejected all eight banks at once, as it must"

# The sustained workload on the same layout, from the enable to the run's end
x16_power_workload: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DB) $(POWER_SPEF) scripts/power_window.sv scripts/power_drop.tcl \
  scripts/sram_power.py
	$(call power_simulation,workload,$(WORKLOAD_RUN),workload)
	@$(call power_run,workload)

# The idle channel: clock running and CTRL.enable at 0, between the resets'
# end and the workload's enable write
x16_power_idle: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DB) $(POWER_SPEF) scripts/power_window.sv scripts/power_drop.tcl \
  scripts/sram_power.py
	$(call power_simulation,idle,$(WORKLOAD_RUN),idle)
	@$(call power_run,idle)

# The sustained workload with the SRAMs' accesses counted stands in for
# sign-off's power figure, which takes their access energy from the control
# pins' duties as if they were independent. A miss on the power limit that
# signoff/pending lists under POWER_PENDING_KEY is reported as open and
# does not fail; a listed key whose run passes fails, so that stale rows go.
# Any other failure fails.
POWER_PENDING_KEY ?= power.x16m_workload
.PHONY: power_workload_check
power_workload_check:
	@mkdir -p $(POWER_DIR)
	@$(MAKE) --no-print-directory x16_power_workload > $(POWER_DIR)/workload.check.log 2>&1; status=$$?; \
	  grep -E "^  (total|VDD|VSS)|^POWER" $(POWER_DIR)/workload.check.log; \
	  reason=$$(sed -n 's/^$(POWER_PENDING_KEY) //p' signoff/pending 2>/dev/null); \
	  if [ $$status -eq 0 ]; then \
	    if [ -n "$$reason" ]; then echo "FAIL workload power: it passes, so its pending row must go"; exit 1; fi; \
	    echo "PASS workload power"; \
	  elif [ -n "$$reason" ] && [ "$$(grep -c '^POWER DROP FAIL' $(POWER_DIR)/workload.rpt 2>/dev/null)" = 1 ] && \
	    grep -q "^POWER DROP FAIL: total [0-9.]* mW over $(POWER_LIMIT_MW) mW$$" $(POWER_DIR)/workload.rpt; then \
	    echo "OPEN workload power: pending: $$reason"; \
	  else \
	    echo "FAIL workload power (see $(POWER_DIR)/workload.check.log)"; exit 1; \
	  fi
