# Memory test against injected SRAM faults, one simulation per fault

# Sources: the revision's patched copy and the bench's fault model from the
# checkout. The shell expands the RTL list, because a scratch copy does not
# exist yet when make expands a recipe.
MBIST_FAULT_SRC ?= build/x16m/src
MBIST_FAULT_MODEL_DIR ?= tb/mbist
MBIST_FAULT_DIR ?= build/x16m/faults
MBIST_FAULT_NEEDS ?= $(MBIST_FAULT_SRC)/sources.done
MBIST_FAULT_RTL = $(1)/rtl/*.sv
MBIST_FAULT_BENCH = $(MBIST_FAULT_MODEL_DIR)/dhc_fault_pkg.sv $(MBIST_FAULT_MODEL_DIR)/dhc_fault_sram.sv \
  $(1)/tb/dhc_reference.sv $(1)/tb/seamark_dhc_tb.sv
MBIST_FAULT_LIBRARY := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Fault set
# Banks 0 to 3 form the west stack and 4 to 7 the east. Coupling faults use
# the neighbours of the specification: word a XOR 1, a - 2 and a + 2.
MBIST_FAULTS := \
  stuck0_west stuck0_east stuck1_west stuck1_east \
  up_west up_east down_west down_east \
  decoder_west decoder_east \
  inversion_column inversion_row_below inversion_row_above inversion_falling \
  idempotent_row_above idempotent_row_below idempotent_column \
  state_row_below state_row_above state_column \
  short_west short_east \
  read_beside_write_west read_beside_write_wrap \
  write_beside_read_west write_beside_read_east write_under_read_west write_under_read_east \
  a_write_path_west a_write_path_east b_write_path_west b_write_path_east \
  a_write_path_odd_zero b_write_path_odd_one \
  a_read_path_west a_read_path_east \
  a_address_path_west a_address_path_east b_address_path_west b_address_path_east \
  untested_bank both_stacks stack_neighbours lowest_bank every_flag

MBIST_FAULT.stuck0_west := +fault=stuck0 +fault_bank=1 +fault_word=17 +fault_bit=3
MBIST_FAULT.stuck0_east := +fault=stuck0 +fault_bank=6 +fault_word=480 +fault_bit=12
MBIST_FAULT.stuck1_west := +fault=stuck1 +fault_bank=2 +fault_word=300 +fault_bit=0
MBIST_FAULT.stuck1_east := +fault=stuck1 +fault_bank=5 +fault_word=3 +fault_bit=15
MBIST_FAULT.up_west := +fault=up +fault_bank=0 +fault_word=511 +fault_bit=15
MBIST_FAULT.up_east := +fault=up +fault_bank=7 +fault_word=64 +fault_bit=1
MBIST_FAULT.down_west := +fault=down +fault_bank=3 +fault_word=0 +fault_bit=8
MBIST_FAULT.down_east := +fault=down +fault_bank=4 +fault_word=257 +fault_bit=6
MBIST_FAULT.decoder_west := +fault=decoder +fault_bank=3 +fault_word=100 +fault_aggressor=356
MBIST_FAULT.decoder_east := +fault=decoder +fault_bank=4 +fault_word=400 +fault_aggressor=12
MBIST_FAULT.inversion_column := +fault=inversion +fault_bank=0 +fault_word=200 +fault_aggressor=201 +fault_bit=4
MBIST_FAULT.inversion_row_below := +fault=inversion +fault_bank=2 +fault_word=202 +fault_aggressor=200 +fault_bit=7
MBIST_FAULT.inversion_row_above := +fault=inversion +fault_bank=5 +fault_word=198 +fault_aggressor=200 +fault_bit=11
MBIST_FAULT.inversion_falling := +fault=inversion +fault_bank=6 +fault_word=201 +fault_aggressor=200 +fault_bit=9 +fault_rise=0
MBIST_FAULT.idempotent_row_above := +fault=idempotent +fault_bank=1 +fault_word=64 +fault_aggressor=66 +fault_bit=2 +fault_value=1
MBIST_FAULT.idempotent_row_below := +fault=idempotent +fault_bank=5 +fault_word=66 +fault_aggressor=64 +fault_bit=7 +fault_value=0 +fault_rise=0
MBIST_FAULT.idempotent_column := +fault=idempotent +fault_bank=7 +fault_word=31 +fault_aggressor=30 +fault_bit=13 +fault_value=1
MBIST_FAULT.state_row_below := +fault=state +fault_bank=2 +fault_word=150 +fault_aggressor=148 +fault_bit=11 +fault_value=1 +fault_rise=0
MBIST_FAULT.state_row_above := +fault=state +fault_bank=7 +fault_word=148 +fault_aggressor=150 +fault_bit=1 +fault_value=0 +fault_rise=1
MBIST_FAULT.state_column := +fault=state +fault_bank=4 +fault_word=9 +fault_aggressor=8 +fault_bit=14 +fault_value=1 +fault_rise=1
MBIST_FAULT.short_west := +fault=short +fault_bank=3 +fault_word=77 +fault_bit=6
MBIST_FAULT.short_east := +fault=short +fault_bank=6 +fault_word=500 +fault_bit=9
MBIST_FAULT.read_beside_write_west := +fault=read_beside_write +fault_bank=1 +fault_word=250 +fault_bit=3
MBIST_FAULT.read_beside_write_wrap := +fault=read_beside_write +fault_bank=6 +fault_word=0 +fault_bit=5
MBIST_FAULT.write_beside_read_west := +fault=write_beside_read +fault_bank=2 +fault_word=250 +fault_bit=12
MBIST_FAULT.write_beside_read_east := +fault=write_beside_read +fault_bank=7 +fault_word=511 +fault_bit=1
MBIST_FAULT.write_under_read_west := +fault=write_under_read +fault_bank=1 +fault_word=77 +fault_bit=4
MBIST_FAULT.write_under_read_east := +fault=write_under_read +fault_bank=6 +fault_word=300 +fault_bit=10
MBIST_FAULT.a_write_path_west := +fault=a_write_path +fault_bank=0 +fault_bit=5 +fault_value=1
MBIST_FAULT.a_write_path_east := +fault=a_write_path +fault_bank=5 +fault_bit=10 +fault_value=0
MBIST_FAULT.b_write_path_west := +fault=b_write_path +fault_bank=2 +fault_bit=0 +fault_value=1
MBIST_FAULT.b_write_path_east := +fault=b_write_path +fault_bank=7 +fault_bit=14 +fault_value=0
# Each port writes both values into every bit: port A's zeros and port B's
# ones into an odd bit, which a March with ones on port B alone never tried
MBIST_FAULT.a_write_path_odd_zero := +fault=a_write_path +fault_bank=2 +fault_bit=9 +fault_value=0
MBIST_FAULT.b_write_path_odd_one := +fault=b_write_path +fault_bank=5 +fault_bit=7 +fault_value=1
MBIST_FAULT.a_read_path_west := +fault=a_read_path +fault_bank=1 +fault_bit=7 +fault_value=0
MBIST_FAULT.a_read_path_east := +fault=a_read_path +fault_bank=5 +fault_bit=10 +fault_value=1
MBIST_FAULT.a_address_path_west := +fault=a_address_path +fault_bank=3 +fault_bit=8 +fault_value=1
MBIST_FAULT.a_address_path_east := +fault=a_address_path +fault_bank=6 +fault_bit=4 +fault_value=0
MBIST_FAULT.b_address_path_west := +fault=b_address_path +fault_bank=2 +fault_bit=8 +fault_value=1
MBIST_FAULT.b_address_path_east := +fault=b_address_path +fault_bank=4 +fault_bit=0 +fault_value=0

# Masks: a fault in an untested bank must pass, a whole test must name the
# faulty bank of the east group, and a fault beside three good banks of its
# own group must flag its bank alone. Where banks fail on the same read the
# lowest is reported, and every failing bank keeps its flag.
MBIST_FAULT.untested_bank := +fault=stuck1 +fault_bank=3 +fault_word=100 +fault_bit=2 +fault_banks=f7
MBIST_FAULT.both_stacks := +fault=down +fault_bank=6 +fault_word=300 +fault_bit=7 +fault_banks=ff
MBIST_FAULT.stack_neighbours := +fault=up +fault_bank=1 +fault_word=2 +fault_bit=3 +fault_banks=0f
MBIST_FAULT.lowest_bank := +fault=stuck0 +fault_bank=3 +fault_copies=06 +fault_word=40 +fault_bit=2 +fault_banks=0f
MBIST_FAULT.every_flag := +fault=a_read_path +fault_bank=5 +fault_copies=84 +fault_bit=11 +fault_value=1 +fault_banks=ff

# One bench run on a source folder, with a line of its result
# $(1) run name, $(2) source folder, $(3) plusargs, $(4) folder of logs
define mbist_fault_run
mkdir -p $(4); start=$$(date +%s%N); \
  $(call SIM_COMMAND,seamark_dhc_tb,$(call MBIST_FAULT_RTL,$(2)) $(call MBIST_FAULT_BENCH,$(2)) $(3),$(MBIST_FAULT_LIBRARY),$(2)/tb $(2)/rtl) \
  > $(4)/$(1).log 2>&1; status=$$?; \
  last=$$(tail -n 1 $(4)/$(1).log); \
  echo "$(1): $$(sed -n 's/^\[cycle [0-9]*\] \(MBIST_FAIL [0-9a-f]*\) .*\(expected [0-9a-f]*\)$$/\1 \2/p' $(4)/$(1).log)," \
    "$$(sed -n 's/^\[cycle [0-9]*\] \(MBIST_BITS .*\)$$/\1/p' $(4)/$(1).log)," \
    "$$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status, $$last"; \
  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

.PHONY: mbist_faults mbist_no_idle_bad

# Every run must end in BENCH PASS, which the bench gives only where the
# registers report the first failure that the fault must cause
mbist_faults: $(MBIST_FAULT_NEEDS)
	@result=0; \
	$(foreach run,$(MBIST_FAULTS),$(call mbist_fault_run,$(run),$(MBIST_FAULT_SRC),+test=mbist_fault $(MBIST_FAULT.$(run)),$(MBIST_FAULT_DIR)) || result=1; ) \
	passed=$$(grep -l "^BENCH PASS" $(addprefix $(MBIST_FAULT_DIR)/,$(addsuffix .log,$(MBIST_FAULTS))) 2>/dev/null | wc -l); \
	echo "memory test faults: $$passed of $(words $(MBIST_FAULTS)) runs passed"; \
	exit $$result

# The wrapper's assertion that both ports are idle around a change of the
# select must fail the fault-free test on a copy whose controller skips the
# idle cycle ahead of each group
MBIST_NO_IDLE_FAULT := tests/cases/mbist_no_idle.patch
MBIST_NO_IDLE_UNIT := dhc_mbist_control.sv
MBIST_NO_IDLE_ASSERTION := dhc_sram_512x16.sv
MBIST_NO_IDLE_COPY := $(MBIST_FAULT_DIR)/no_idle
mbist_no_idle_bad: $(MBIST_FAULT_NEEDS) $(MBIST_NO_IDLE_FAULT)
	@rm -rf $(MBIST_NO_IDLE_COPY) && mkdir -p $(MBIST_NO_IDLE_COPY)/rtl/mbist
	@cp -r $(MBIST_FAULT_SRC)/rtl $(MBIST_FAULT_SRC)/tb $(MBIST_NO_IDLE_COPY)/
	@cp rtl/mbist/$(MBIST_NO_IDLE_UNIT) $(MBIST_NO_IDLE_COPY)/rtl/mbist/
	@patch -p1 -s -d $(MBIST_NO_IDLE_COPY) < $(MBIST_NO_IDLE_FAULT)
	@mv $(MBIST_NO_IDLE_COPY)/rtl/mbist/$(MBIST_NO_IDLE_UNIT) $(MBIST_NO_IDLE_COPY)/rtl/
	@rmdir $(MBIST_NO_IDLE_COPY)/rtl/mbist
	@if $(call mbist_fault_run,no_idle,$(MBIST_NO_IDLE_COPY),+test=mbist_pass,$(MBIST_FAULT_DIR)); then \
	  echo "the fault-free test passed with the fault of $(MBIST_NO_IDLE_FAULT)"; exit 1; fi
	@grep -i "assert" $(MBIST_FAULT_DIR)/no_idle.log | grep -q "$(MBIST_NO_IDLE_ASSERTION)" || \
	  { echo "the fault-free test failed, but not on the assertion in $(MBIST_NO_IDLE_ASSERTION)"; exit 1; }
	@grep -i -m 1 "assert" $(MBIST_FAULT_DIR)/no_idle.log
	@echo "the select assertion caught the fault of $(MBIST_NO_IDLE_FAULT), as it must"
