# Bench runs of the pass, outgoing stall, register acknowledge and scan
# tests on the copies of the four revisions without their fixes

ifeq ($(GRADE),)

ifndef SIM_COMMAND
include tools/sim.mk
endif

FIXES_BENCH_DIR := build/fixes_bench
FIXES_BENCH_REVISIONS := floor m1 compact x16lp
FIXES_BENCH_TESTS := pass_spread pass_flat output_stall reset_ack scan_assertions

# Lines by which each test reports a miss of its own check
FIXES_BENCH_MISS.pass_spread := STALLS\[31:16\] reads|pix_ready fell
FIXES_BENCH_MISS.pass_flat := STALLS\[31:16\] reads
FIXES_BENCH_MISS.output_stall := still waits|has not ended|PASS_MAX reads|late_pass set
FIXES_BENCH_MISS.reset_ack := read of ALLOW0 with rst_n low|write of 1 to CTRL
FIXES_BENCH_MISS.scan_assertions := [Aa]ssertion failed

# One test alone on the RTL of the copy without the fixes, under the fixed
# copy's bench. It must fail, and on its own check; either miss sets result.
# $(1) revision, $(2) copy without the fixes, $(3) fixed copy, $(4) SRAM
# model, $(5) library models, $(6) clk period in ns, $(7) test
define fixes_bench_test
log=$(FIXES_BENCH_DIR)/$(1)/$(7).log; \
  $(call SIM_COMMAND,seamark_dhc_tb,$(2)/rtl/*.sv $(4) $(3)/tb/dhc_reference.sv $(3)/tb/seamark_dhc_tb.sv \
    +test=$(7) +period_ns=$(6),$(5),$(3)/tb $(2)/rtl) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "$(1): $(7) passed on the RTL without the fixes"; result=1; \
  elif miss=$$(grep -E -m 1 '$(FIXES_BENCH_MISS.$(7))' $$log); then \
    echo "$(1): $(7) failed on the RTL without the fixes, as it must: $$miss"; \
  else \
    echo "$(1): $(7) failed on the RTL without the fixes, but not on its own check (exit $$status)"; \
    tail -n 5 $$log; result=1; \
  fi
endef

# Every test of one revision, each in its own log
# $(1) revision, $(2) copy without the fixes, $(3) fixed copy, $(4) SRAM
# model, $(5) library models, $(6) clk period in ns
define fixes_bench_revision
mkdir -p $(FIXES_BENCH_DIR)/$(1); result=0; \
  $(foreach test,$(FIXES_BENCH_TESTS),$(call fixes_bench_test,$(1),$(2),$(3),$(4),$(5),$(6),$(test)); ) \
  exit $$result
endef

.PHONY: fixes_bench_bad $(addsuffix _fixes_bench_bad,$(FIXES_BENCH_REVISIONS))

# All four revisions, each to its end even where another fails
fixes_bench_bad:
	@result=0; for revision in $(FIXES_BENCH_REVISIONS); do \
	  $(MAKE) --no-print-directory $${revision}_fixes_bench_bad || result=1; done; exit $$result

floor_fixes_bench_bad: build/floor/chain/sources.done build/floor/src/sources.done
	@$(call fixes_bench_revision,floor,build/floor/chain,build/floor/src,,$(SIM_MODELS),8.333)

m1_fixes_bench_bad: build/m1/chain/sources.done build/m1/src/sources.done
	@$(call fixes_bench_revision,m1,build/m1/chain,build/m1/src,,$(SIM_MODELS),6.667)

compact_fixes_bench_bad: build/compact/chain/sources.done build/compact/src/sources.done
	@$(call fixes_bench_revision,compact,build/compact/chain,build/compact/src,,$(SIM_MODELS),8.333)

# The power recovery revision runs on the bench's own SRAM core, as in its
# other bench runs
x16lp_fixes_bench_bad: build/x16lp/chain/sources.done build/x16lp/src/sources.done
	@$(call fixes_bench_revision,x16lp,build/x16lp/chain,build/x16lp/src,$(X16LP_SRAM_MODEL),$(X16LP_CELL_MODELS),8.333)

endif
