# Memory test revision of the 512x16 derivative (seamark_dhc_x16_mbist):
# settings over flow/config.mk, grade150/config.mk, compact/config.mk and
# x16/config.mk
#
# The derivative's RTL with the memory test units and their connections,
# laid out anew from synthesis in the derivative's die, with its pins, pin
# order and SRAM places. make includes this file last in the sub-make that
# x16/mbist/mbist.mk starts with GRADE=x16m, so every stage writes under
# build/x16m/. The plan is in the specification, "Memory test in the 512x16
# derivative".

X16M_DIR := build/x16m
SYNTH_DIR := $(X16M_DIR)/synth
FLOW_DIR := $(X16M_DIR)/flow
FINAL_DIR := $(X16M_DIR)/final
CHECKS_DIR := $(X16M_DIR)/simchecks
EQUIVALENCE_DIR := $(X16M_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(X16M_DIR)/equivalence_final

# Sources: the derivative's patched copy with the test units beside it and
# this revision's patch over it
X16M_UNITS := $(patsubst rtl/mbist/%,rtl/%,$(sort $(wildcard rtl/mbist/*.sv)))
RTL_SOURCES := $(addprefix build/x16m/src/,$(sort $(filter-out rtl/dhc_sram_512x32.sv,$(wildcard rtl/*.sv)) rtl/dhc_sram_512x16.sv $(X16M_UNITS)))

# Picture of the routed revision, committed under runs/
ROUTED_PICTURE := runs/routed_x16_mbist.png

# Floorplan: the derivative's die, rows, stacks, straps and pins, as its
# settings give them. The floorplan check holds each SRAM to its place in
# the derivative's placed layout.
SRAM_REFERENCE_DEF := build/x16/flow/place/seamark_dhc.def
export SRAM_REFERENCE_DEF

# Memory test units
# Each channel unit drives the test inputs of the two banks that face its
# channel and compares their read data, so it is placed at the channel's
# mouth, beside the spare cluster that the grade's rule puts at each mouth
# (x of 472.8 and 1,506.8 um) and clear of the corridor along the stack's
# inner edge (x of 412.8 to 427 and 1,552 to 1,566.8 um). Left free in the
# first builds, the east stack's units settled beside the control, 700 um
# from their banks, and their nets crowded the corridor where global
# routing overflowed.
PLACE_NEAR := g_test_channel?0?.* 500.0 868.0  g_test_channel?1?.* 500.0 326.0 \
  g_test_channel?2?.* 1430.0 868.0  g_test_channel?3?.* 1430.0 326.0

# Routed repair: the multiplexers' select is gated by scan_en and test_mode,
# which the functional constraints hold at 0, and the one gate that
# synthesis makes for all eight wrappers drove 0.23 pF with a 2.98 ns slew
# that repair did not see. The repair lets both ports go for the electrical
# limits.
REPAIR_LIVE_PORTS := scan_en test_mode
