# Power and static drop of the power recovery revision at the typical corner,
# through the memory test revision's power rules (x16/mbist/power.mk) on this
# revision's layout and bench

X16LP_POWER_DIR := $(X16LP_BUILD)/power
X16LP_POWER_LIMIT_MW := 25.0
X16LP_CHECK_POWER := build/signoff/$(X16LP_NAME)_power
X16LP_CONFIG := signoff/$(X16LP_NAME).toml

# The bench's SRAM model is the one that the revision's sign-off
# configuration names. Its own core replaces the kit's, so the simulation
# takes the standard cells' models alone.
X16LP_POWER_MODEL = $(call config_models,$(X16LP_NAME))
X16LP_POWER_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
X16LP_POWER = $(MAKE) --no-print-directory POWER_BUILD=$(X16LP_BUILD) POWER_SRC=$(X16LP_SRC) \
  POWER_BENCH="$(X16LP_POWER_MODEL) $(X16LP_SRC)/tb/dhc_reference.sv $(X16LP_SRC)/tb/seamark_dhc_tb.sv" \
  POWER_SIM_MODELS="$(X16LP_POWER_CELLS)" POWER_LIMIT_MW=$(X16LP_POWER_LIMIT_MW)
X16LP_NETLIST := $(X16LP_BUILD)/final/$(DESIGN).v

.PHONY: x16lp_power_checks x16lp_power_workload x16lp_power_workload_check x16lp_power_compare x16lp_power_idle \
  x16lp_mbist_power x16lp_mbist_power_all_banks_bad x16lp_sram_figure_run x16lp_sram_figure_check \
  x16lp_sram_figure_check_bad x16lp_check_power

x16lp_power_checks: x16lp_sram_figure_check x16lp_sram_figure_check_bad x16lp_power_workload_check x16lp_mbist_power \
  x16lp_mbist_power_all_banks_bad

# Sustained workload over the check's window, with the SRAMs counted and the
# drop, and its instances against the check's
x16lp_power_workload: $(X16LP_SRC)/sources.done
	@$(if $(X16LP_POWER_MODEL),,echo "$(X16LP_CONFIG) names no SRAM model"; exit 1)
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) x16_power_workload

x16lp_power_workload_check: $(X16LP_SRC)/sources.done
	@$(if $(X16LP_POWER_MODEL),,echo "$(X16LP_CONFIG) names no SRAM model"; exit 1)
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) power_workload_check POWER_PENDING_KEY=power.x16lp_workload

x16lp_power_compare:
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) power_compare POWER_COMPARE_WITH=$(X16LP_CHECK_POWER)/power/instances.tsv

# Sign-off's power and drop checks alone, whose instance table scales the
# memory test's run below
x16lp_check_power: $(X16LP_CHECK_POWER)/report.json
$(X16LP_CHECK_POWER)/report.json: $(X16LP_BUILD)/final/$(DESIGN).def $(X16LP_NETLIST) $(X16LP_SRC)/sources.done
	@mkdir -p $(X16LP_POWER_DIR)
	@echo "sign-off's power and drop checks, log in $(X16LP_POWER_DIR)/check_power.log"
	@start=$$(date +%s); signoff run $(X16LP_CONFIG) --only power,ir -j 4 --out $(X16LP_CHECK_POWER) \
	  > $(X16LP_POWER_DIR)/check_power.log 2>&1; status=$$?; \
	  echo "sign-off power and drop $$(( $$(date +%s) - start )) s exit $$status" | tee $(X16LP_POWER_DIR)/check_power.time; \
	  grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" $(X16LP_POWER_DIR)/check_power.log; \
	  [ -f $@ ] && [ -f $(X16LP_CHECK_POWER)/power/instances.tsv ] || { echo "sign-off wrote no power report"; exit 1; }

# The memory test, four banks at once over the whole test, judged on the
# own run and on the same run with every cell type's internal power at the
# check's reading, whichever is higher. The ratios come from the workload,
# where both runs read the same activity.
X16LP_CELL_SCALE := $(X16LP_CHECK_POWER)/power/instances.tsv $(X16LP_POWER_DIR)/workload.instances.tsv
$(X16LP_CHECK_POWER)/power/instances.tsv: $(X16LP_CHECK_POWER)/report.json ;
$(X16LP_POWER_DIR)/workload.instances.tsv: $(X16LP_BUILD)/final/$(DESIGN).odb $(X16LP_BUILD)/final/$(DESIGN).spef $(X16LP_NETLIST) \
  $(X16LP_SRC)/sources.done
	$(MAKE) --no-print-directory x16lp_power_workload

x16lp_mbist_power: $(X16LP_SRC)/sources.done $(X16LP_CELL_SCALE)
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) mbist_power POWER_CELL_SCALE="$(X16LP_CELL_SCALE)"

x16lp_mbist_power_all_banks_bad: $(X16LP_SRC)/sources.done $(X16LP_CELL_SCALE)
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) mbist_power_all_banks_bad POWER_CELL_SCALE="$(X16LP_CELL_SCALE)"

# The idle channel: clock running, CTRL.enable at 0
x16lp_power_idle: $(X16LP_SRC)/sources.done $(X16LP_CELL_SCALE)
	$(X16LP_POWER) POWER_DIR=$(X16LP_POWER_DIR) x16_power_idle POWER_CELL_SCALE="$(X16LP_CELL_SCALE)"

# The bench's SRAM figure against the project's own count of the same
# workload run on the routed netlist: the whole run from time 0 at the
# signed-off period, every clock edge counted by its port state and the
# other pins' part from the timer (scripts/sram_power.py and the power part
# of scripts/power_drop.tcl). They must agree within 1%.
X16LP_FIGURE_DIR := $(X16LP_POWER_DIR)/figure
X16LP_FIGURE_TOLERANCE := 0.01

# $(1) simulation log with the bench's figure, $(2) power report of the own count
define x16lp_sram_compare
awk -v tolerance=$(X16LP_FIGURE_TOLERANCE) 'FNR == 1 { file++ } \
  file == 1 && /^FIGURE sram_mw / { bench = $$3; figures++ } \
  file == 1 && /SRAM power over [0-9.]+ ns:/ { note = $$0; sub(/^.*SRAM power over /, "", note); split(note, words, " "); \
    bench_window = words[1] / 1000; sub(/^[^,]*, /, "", note) } \
  file == 2 && /^SRAM counts .*, window [0-9.]+ us$$/ { own_window = $$(NF - 1) } \
  file == 2 && /^  SRAMs, counted / { own = $$3 } \
  file == 2 && /^  all +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$$/ { own_clock = $$4; own_total = $$5 } \
  END { \
    if (figures != 1) { print "SRAM FIGURE FAIL: the log holds " figures + 0 " lines FIGURE sram_mw"; exit 1 } \
    if (bench_window == "" || own == "" || own_window == "" || own_total == "") { print "SRAM FIGURE FAIL: unparsed log or report"; exit 1 } \
    printf "bench   %8.3f mW over %.3f us (%s)\n", bench, bench_window, note; \
    printf "counted %8.3f mW over %.3f us (clock pins %.3f mW, the timer'"'"'s other pins, switching and leakage %.3f mW)\n", \
      own, own_window, own_clock, own_total - own_clock; \
    difference = (bench - own) / own; \
    if (difference > tolerance || difference < -tolerance) { \
      printf "SRAM FIGURE FAIL: the figures differ by %+.2f%%, more than %.0f%%\n", 100 * difference, 100 * tolerance; exit 1 } \
    printf "SRAM FIGURE PASS: the figures differ by %+.2f%%\n", 100 * difference }' $(1) $(2)
endef

x16lp_sram_figure_run: $(X16LP_SRC)/sources.done
	@$(if $(X16LP_POWER_MODEL),,echo "$(X16LP_CONFIG) names no SRAM model"; exit 1)
	@rm -f $(X16LP_FIGURE_DIR)/time.txt $(X16LP_FIGURE_DIR)/workload.rpt
	$(X16LP_POWER) counted_run POWER_DIR=$(X16LP_FIGURE_DIR) COUNTED_PERIOD=8.333
	@cat $(X16LP_FIGURE_DIR)/time.txt

x16lp_sram_figure_check: x16lp_sram_figure_run
	@$(call x16lp_sram_compare,$(X16LP_FIGURE_DIR)/workload.log,$(X16LP_FIGURE_DIR)/workload.rpt)

# The same comparison with the count's read energy 4% high must fail on the
# comparison itself
X16LP_WRONG_ENERGY := 101=1.04
x16lp_sram_figure_check_bad: x16lp_sram_figure_run
	@rm -f $(X16LP_FIGURE_DIR)/wrong_energy.*
	@python3 scripts/sram_power.py $(X16LP_NETLIST) $(POWER_SRAM_LIB) $(X16LP_FIGURE_DIR)/workload.vcd --scope $(POWER_SCOPE) \
	  --scale $(X16LP_WRONG_ENERGY) --log $(X16LP_FIGURE_DIR)/workload.log --report $(X16LP_FIGURE_DIR)/wrong_energy.sram.rpt \
	  --table $(X16LP_FIGURE_DIR)/wrong_energy.sram.tsv > $(X16LP_FIGURE_DIR)/wrong_energy.sram.log 2>&1 || \
	  { grep -E "FAIL|Error" $(X16LP_FIGURE_DIR)/wrong_energy.sram.log; exit 1; }
	@POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(X16LP_BUILD)/final/$(DESIGN).odb POWER_SDC=eco/func.sdc \
	  POWER_SPEF=$(X16LP_BUILD)/final/$(DESIGN).spef POWER_VCD=$(X16LP_FIGURE_DIR)/workload.vcd POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_LIMIT_MW=none POWER_DROP=0 SRAM_POWER_TABLE=$(X16LP_FIGURE_DIR)/wrong_energy.sram.tsv \
	  REPORT_DIR=$(X16LP_FIGURE_DIR) REPORT_NAME=wrong_energy THREADS=4 \
	  $(PNR_COMMAND) scripts/power_drop.tcl > $(X16LP_FIGURE_DIR)/wrong_energy.power.log 2>&1 || \
	  { grep -E "^POWER FAIL|Error" $(X16LP_FIGURE_DIR)/wrong_energy.power.log; exit 1; }
	@if $(call x16lp_sram_compare,$(X16LP_FIGURE_DIR)/workload.log,$(X16LP_FIGURE_DIR)/wrong_energy.rpt) \
	  > $(X16LP_FIGURE_DIR)/wrong_energy.compare.txt; then \
	  cat $(X16LP_FIGURE_DIR)/wrong_energy.compare.txt; echo "the figure check passed a read energy of $(X16LP_WRONG_ENERGY)"; exit 1; fi
	@cat $(X16LP_FIGURE_DIR)/wrong_energy.compare.txt
	@grep -q "^SRAM FIGURE FAIL: the figures differ by" $(X16LP_FIGURE_DIR)/wrong_energy.compare.txt || \
	  { echo "the figure check failed, but not on the comparison"; exit 1; }
	@echo "the figure check rejected a read energy of $(X16LP_WRONG_ENERGY), as it must"
