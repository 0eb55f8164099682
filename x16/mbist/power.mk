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
# The check's instance table and the own run's on the same workload, to
# judge a run also with each cell type's internal power at the check's
# reading (scripts/power_drop.tcl); empty leaves it out
POWER_CELL_SCALE ?=

# Bench runs: the memory test of every bank, the same test of banks 0 to 3
# alone (the bench's fault test with its fault in bank 7, which that test
# leaves out), and the sustained workload
MBIST_RUN ?= +test=mbist_pass
MBIST_WEST_RUN ?= +test=mbist_fault +fault=stuck1 +fault_bank=7 +fault_banks=0f
WORKLOAD_RUN ?= +test=workload

.PHONY: mbist_activity mbist_power mbist_power_all_banks_bad x16_power_workload x16_power_idle

# One netlist simulation that dumps the dut over a window of the run. The
# dump is cut where the window closed, so that its end is the window's end.
# $(1) name, $(2) bench plusargs, $(3) window, $(4) case folder if not POWER_CASES
define power_simulation
@mkdir -p $(POWER_DIR)
@echo "$(1): simulating, log in $(POWER_DIR)/$(1).log"
@start=$$(date +%s); \
  $(call SIM_COMMAND,power_window,$(POWER_NETLIST) $(POWER_BENCH) scripts/power_window.sv $(2) +cases=$(or $(4),$(POWER_CASES)) \
  +power_window=$(3) +power_vcd=$(POWER_DIR)/$(1).vcd,$(POWER_SIM_MODELS),$(POWER_SRC)/tb) \
  > $(POWER_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) simulation $$(( $$(date +%s) - start )) s exit $$status" | tee $(POWER_DIR)/$(1).simulation.time; \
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
  SRAM_POWER_TABLE=$(POWER_DIR)/$(1).sram.tsv POWER_TECH_LEF=$(TECH_LEF) REPORT_DIR=$(POWER_DIR) REPORT_NAME=$(1) THREADS=4 \
  CELL_SCALE_TABLES="$(POWER_CELL_SCALE)" \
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

# The sustained workload on the same layout, as sign-off's power check runs
# it: over the whole run from time 0, reset and setup included, and with the
# cases of the checkout, whose workload has no floor.hex. The revisions' own
# copies add one, and its floor writes would put the enable 72 cycles later.
WORKLOAD_WINDOW ?= run
WORKLOAD_CASES ?= tests/cases
x16_power_workload: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DB) $(POWER_SPEF) scripts/power_window.sv scripts/power_drop.tcl \
  scripts/sram_power.py
	$(call power_simulation,workload,$(WORKLOAD_RUN),$(WORKLOAD_WINDOW),$(WORKLOAD_CASES))
	@$(call power_run,workload)

# The workload run's instances against sign-off's, by cell and by unit
POWER_COMPARE_WITH ?= build/signoff/seamark_dhc_x16_mbist_power/power/instances.tsv
.PHONY: power_compare
power_compare: scripts/power_compare.py
	python3 scripts/power_compare.py $(POWER_DIR)/workload.instances.tsv $(POWER_COMPARE_WITH) \
	  --report $(POWER_DIR)/workload.compare.rpt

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

# Counted power of every released revision on the sustained workload: sign-off's
# power check alone, and the SRAMs' accesses counted on a netlist simulation
# of the same run, over the same window, with the kit's SRAM model or the one
# that the revision's sign-off configuration names. The table goes to
# $(COUNTED_DIR)/counted_power.rst. Two revisions run at once, because each
# sign-off run takes four threads.
COUNTED_DIR ?= build/power
# A revision over its limit is open only under its row in signoff/pending
COUNTED_KEYS := seamark_dhc_compact=power.compact_workload seamark_dhc_x16=power.x16_workload \
  seamark_dhc_x16_mbist=power.x16m_workload seamark_dhc_x16_lp=power.x16lp_workload
COUNTED_REVISIONS := seamark_dhc seamark_dhc_eco seamark_dhc_floor seamark_dhc_150 seamark_dhc_150_m1 \
  seamark_dhc_compact seamark_dhc_x16 seamark_dhc_x16_mbist seamark_dhc_x16_lp
COUNTED_BUILDS := final eco_final floor_final g150_final m1_final m1_sources compact_final x16_final x16m_final x16lp_final

# The power recovery revision's bench has its own SRAM core in place of the
# kit's, so its whole SRAM model is taken from its sign-off configuration
COUNTED_CONFIG_MODELS := seamark_dhc_x16_lp
config_models = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join(model.replace("$$PDK_ROOT", sys.argv[2]) for macro in config.get("macro", []) for model in macro["model"]))' \
  signoff/$(1).toml $(PDK_ROOT))
COUNTED_KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(if $(filter tb/mbist/%,$(COUNTED_SRAM_SOURCES_$(1))),,$(KIT)/sg13g2_sram/verilog/$(COUNTED_SRAM_$(1)).v) \
  $(if $(filter $(1),$(COUNTED_CONFIG_MODELS)),,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# Layout, functional constraints, patched sources, clock period and SRAM of each
COUNTED_LAYOUT_seamark_dhc := build/final/seamark_dhc
COUNTED_LAYOUT_seamark_dhc_eco := build/eco/final/seamark_dhc_eco
COUNTED_LAYOUT_seamark_dhc_floor := build/floor/level/seamark_dhc_floor
COUNTED_LAYOUT_seamark_dhc_150 := build/g150/level/seamark_dhc_150
COUNTED_LAYOUT_seamark_dhc_150_m1 := build/m1/level/seamark_dhc_150_m1
COUNTED_LAYOUT_seamark_dhc_compact := build/compact/level/seamark_dhc_compact
COUNTED_LAYOUT_seamark_dhc_x16 := build/x16/level/seamark_dhc_x16
COUNTED_LAYOUT_seamark_dhc_x16_mbist := build/x16m/level/seamark_dhc_x16_mbist
COUNTED_LAYOUT_seamark_dhc_x16_lp := build/x16lp/level/seamark_dhc_x16_lp
COUNTED_SDC_seamark_dhc := constraints/func.sdc
COUNTED_SDC_seamark_dhc_150 := grade150/func.sdc
COUNTED_SDC_seamark_dhc_150_m1 := grade150/func.sdc
COUNTED_SRC_seamark_dhc := .
COUNTED_SRC_seamark_dhc_eco := .
COUNTED_SRC_seamark_dhc_floor := build/floor/src
COUNTED_SRC_seamark_dhc_150 := build/g150/src
COUNTED_SRC_seamark_dhc_150_m1 := build/m1/src
COUNTED_SRC_seamark_dhc_compact := build/compact/src
COUNTED_SRC_seamark_dhc_x16 := build/x16/src
COUNTED_SRC_seamark_dhc_x16_mbist := build/x16m/src
COUNTED_SRC_seamark_dhc_x16_lp := build/x16lp/src
COUNTED_PERIOD_seamark_dhc_150 := 6.667
COUNTED_PERIOD_seamark_dhc_150_m1 := 6.667
COUNTED_SRAM_seamark_dhc_x16 := RM_IHPSG13_2P_512x16_c2_bm_bist
COUNTED_SRAM_seamark_dhc_x16_mbist := RM_IHPSG13_2P_512x16_c2_bm_bist
COUNTED_SRAM_seamark_dhc_x16_lp := RM_IHPSG13_2P_512x16_c2_bm_bist
COUNTED_SRAM_SOURCES_seamark_dhc_x16_mbist := tb/mbist/dhc_fault_pkg.sv tb/mbist/dhc_fault_sram.sv
COUNTED_SRAM_SOURCES_seamark_dhc_x16_lp = $(call config_models,seamark_dhc_x16_lp)
$(foreach name,$(COUNTED_REVISIONS),$(eval COUNTED_SDC_$(name) ?= eco/func.sdc) \
  $(eval COUNTED_PERIOD_$(name) ?= 8.333) $(eval COUNTED_SRAM_$(name) ?= RM_IHPSG13_2P_512x32_c2_bm_bist))

.PHONY: counted_power counted_run $(addprefix counted_,$(COUNTED_REVISIONS))
counted_power: scripts/power_counted.py
	@start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(COUNTED_BUILDS); status=$$?; \
	  echo "builds checked in $$(( $$(date +%s) - start )) s"; exit $$status
	@mkdir -p $(COUNTED_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j2 $(addprefix counted_,$(COUNTED_REVISIONS)); status=$$?; \
	  echo "revisions run in $$(( $$(date +%s) - start )) s"; exit $$status
	@cat $(addsuffix /time.txt,$(addprefix $(COUNTED_DIR)/,$(COUNTED_REVISIONS)))
	python3 scripts/power_counted.py $(COUNTED_REVISIONS) --power-dir $(COUNTED_DIR) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" \
	  --pending signoff/pending $(addprefix --key ,$(COUNTED_KEYS)) --out $(COUNTED_DIR)/counted_power.rst

# One revision: sign-off's check, then the simulation and the count in a
# sub-make with the revision's files. The dump is removed afterwards.
$(addprefix counted_,$(COUNTED_REVISIONS)): counted_%:
	@mkdir -p $(COUNTED_DIR)/$* build/signoff
	@echo "$*: sign-off's power check, log in $(COUNTED_DIR)/$*/signoff.log"
	@start=$$(date +%s); signoff run signoff/$*.toml --only power -j 4 --out build/signoff/$*_power \
	  > $(COUNTED_DIR)/$*/signoff.log 2>&1; status=$$?; \
	  echo "$* sign-off power $$(( $$(date +%s) - start )) s exit $$status" > $(COUNTED_DIR)/$*/time.txt; \
	  tail -n 3 $(COUNTED_DIR)/$*/signoff.log; \
	  [ -f build/signoff/$*_power/report.json ] || { echo "$*: sign-off's power check wrote no report"; exit 1; }
	@$(MAKE) --no-print-directory counted_run POWER_DIR=$(COUNTED_DIR)/$* POWER_SRC=$(COUNTED_SRC_$*) \
	  POWER_NETLIST=$(COUNTED_LAYOUT_$*).v POWER_DB=$(COUNTED_LAYOUT_$*).odb POWER_SPEF=$(COUNTED_LAYOUT_$*).spef \
	  POWER_SDC=$(COUNTED_SDC_$*) POWER_SRAM=$(COUNTED_SRAM_$*) \
	  POWER_BENCH="$(COUNTED_SRAM_SOURCES_$*) $(COUNTED_SRC_$*)/tb/dhc_reference.sv $(COUNTED_SRC_$*)/tb/seamark_dhc_tb.sv" \
	  POWER_SIM_MODELS="$(call COUNTED_KIT_MODELS,$*)" COUNTED_PERIOD=$(COUNTED_PERIOD_$*)
	@rm -f $(COUNTED_DIR)/$*/workload.vcd

counted_run:
	$(call power_simulation,workload,$(WORKLOAD_RUN) +period_ns=$(COUNTED_PERIOD),run,$(WORKLOAD_CASES))
	@sed 's/^/$(notdir $(POWER_DIR)) /' $(POWER_DIR)/workload.simulation.time >> $(POWER_DIR)/time.txt
	@start=$$(date +%s); python3 scripts/sram_power.py $(POWER_NETLIST) $(POWER_SRAM_LIB) $(POWER_DIR)/workload.vcd \
	  --scope $(POWER_SCOPE) --log $(POWER_DIR)/workload.log --report $(POWER_DIR)/workload.sram.rpt \
	  --table $(POWER_DIR)/workload.sram.tsv > $(POWER_DIR)/workload.sram.log 2>&1; status=$$?; \
	  echo "$(notdir $(POWER_DIR)) SRAM count $$(( $$(date +%s) - start )) s exit $$status" >> $(POWER_DIR)/time.txt; \
	  [ $$status -eq 0 ] || { grep -E "FAIL|Error" $(POWER_DIR)/workload.sram.log; exit 1; }
	@start=$$(date +%s); POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	  POWER_VCD=$(POWER_DIR)/workload.vcd POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT_MW=none POWER_DROP=0 \
	  SRAM_POWER_TABLE=$(POWER_DIR)/workload.sram.tsv REPORT_DIR=$(POWER_DIR) REPORT_NAME=workload THREADS=4 \
	  $(PNR_COMMAND) scripts/power_drop.tcl > $(POWER_DIR)/workload.power.log 2>&1; status=$$?; \
	  echo "$(notdir $(POWER_DIR)) power run $$(( $$(date +%s) - start )) s exit $$status" >> $(POWER_DIR)/time.txt; \
	  [ $$status -eq 0 ] || { grep -E "^POWER FAIL|Error" $(POWER_DIR)/workload.power.log; exit 1; }
	@grep -E "^  (clock|sequential|combinational|SRAMs|total)" $(POWER_DIR)/workload.rpt
