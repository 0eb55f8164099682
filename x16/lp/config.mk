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

# Placement
# Each bank's two cache entries are held at its channel's mouth, in the core
# just outside the corridor along the stack's inner edge and at the
# channel's height, beside the memory test's unit of that channel, and the
# bank's increment logic settles around them. Left free in the first build,
# the placer pulled the banks' increment and cache logic 300 um up into the
# core, toward the transport and the pass, and the read data of banks 6
# and 7 then climbed out of the east stack's lower mouth on Metal2, where
# global routing overflowed on seven edges. Held inside the channels, the
# entries and their logic overflowed both channels on 550 edges. The
# groups' rows are 120 um wide, so that the two banks of a channel fit one
# above the other within its height.
PLACE_NEAR := $(PLACE_NEAR) \
  u_histogram.g_bank?0?.u_bank.u_cache.g_entry* 580.0 893.0  u_histogram.g_bank?1?.u_bank.u_cache.g_entry* 580.0 860.0 \
  u_histogram.g_bank?2?.u_bank.u_cache.g_entry* 580.0 350.0  u_histogram.g_bank?3?.u_bank.u_cache.g_entry* 580.0 317.0 \
  u_histogram.g_bank?4?.u_bank.u_cache.g_entry* 1290.0 893.0 u_histogram.g_bank?5?.u_bank.u_cache.g_entry* 1290.0 860.0 \
  u_histogram.g_bank?6?.u_bank.u_cache.g_entry* 1290.0 350.0 u_histogram.g_bank?7?.u_bank.u_cache.g_entry* 1290.0 317.0
PLACE_NEAR_WIDTH := 120


# Routing
# Four placements (banks free, entries in the channels, entries at the
# mouths, and that with the mouths' corners held to half density or with a
# stricter routability target) each left six to nine gcell edges one track
# over after the router's iterations and two rounds of spreading, at
# different places each time. Detailed routing starts from the mouths'
# placement with its six edges and closes them with no violation (run
# record "Power recovery revision: floorplan and closure"), so this
# revision let six through. The fixes' cells moved them to eleven edges, one
# track over each, at the east stack's mouths and in the core margin beside
# the register port's pins, which detailed routing closes with no violation
# (run record "Fixes in the revisions that the chip takes").
ROUTE_OVERFLOW_LIMIT := 11

# Scan exit check: the register file's running synchronizer and access
# pipeline are loaded as a running, idle core
SCAN_EXIT_EXTRA_FLOPS := u_reg_file.u_running_sync u_reg_file.performed
SCAN_EXIT_PLUSARGS := +running_sync
