# Power recovery revision of the 512x16 derivative (seamark_dhc_x16_lp):
# settings over flow/config.mk, grade150/config.mk, compact/config.mk,
# x16/config.mk and x16/mbist/config.mk
#
# The memory test revision's RTL with a write-back vote cache in each bank
# and clock gates on registers that hold, laid out anew from synthesis in
# the derivative's die, with its pins, pin order and SRAM places. make
# includes this file last in the sub-make that x16/lp/lp.mk starts with
# GRADE=x16lp, so every stage writes under build/x16lp/. The plan is in the
# specification, "Power recovery in the 512x16 derivative".

X16LP_DIR := build/x16lp
SYNTH_DIR := $(X16LP_DIR)/synth
FLOW_DIR := $(X16LP_DIR)/flow
FINAL_DIR := $(X16LP_DIR)/final
CHECKS_DIR := $(X16LP_DIR)/simchecks
EQUIVALENCE_DIR := $(X16LP_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(X16LP_DIR)/equivalence_final

# Sources: the memory test revision's patched copy with the cache units
# beside it and this revision's patch over it
X16LP_UNITS := $(patsubst rtl/lp/%,rtl/%,$(sort $(wildcard rtl/lp/*.sv)))
RTL_SOURCES := $(addprefix build/x16lp/src/,$(sort $(filter-out rtl/dhc_sram_512x32.sv,$(wildcard rtl/*.sv)) \
  rtl/dhc_sram_512x16.sv $(X16M_UNITS) $(X16LP_UNITS)))

# Picture of the routed revision, committed under runs/
ROUTED_PICTURE := runs/routed_x16_lp.png
