# Derivative with 512x16 memories (seamark_dhc_x16): settings over
# flow/config.mk, grade150/config.mk and compact/config.mk
#
# The compact derivative's RTL with the banks in 512x16 SRAMs, laid out anew
# from synthesis at clk = 8.333 ns. make includes this file last in the
# sub-make that x16/x16.mk starts with GRADE=x16, so every stage writes under
# build/x16/. The plan behind each figure is in the specification,
# "Derivative with 512x16 memories".

X16_DIR := build/x16
SYNTH_DIR := $(X16_DIR)/synth
FLOW_DIR := $(X16_DIR)/flow
FINAL_DIR := $(X16_DIR)/final
CHECKS_DIR := $(X16_DIR)/simchecks
EQUIVALENCE_DIR := $(X16_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(X16_DIR)/equivalence_final

# Kit: the 512x16 SRAM in every view
SRAM_NAME := RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM_NAME).lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_NAME).gds

# Sources: the compact derivative's patched copy with this derivative's patch
# over it, which puts the 512x16 wrapper in place of the 512x32 one
RTL_SOURCES := $(addprefix build/x16/src/,$(sort $(filter-out rtl/dhc_sram_512x32.sv,$(wildcard rtl/*.sv)) rtl/dhc_sram_512x16.sv))

# Floorplan
# Two stacks of four 512x16 SRAMs at the west and east edges, as in the
# compact derivative. The stacks with their channels and gap are 1,071.86 um
# tall, and the 95 register and test pins at the least pitch of 0.42 um take
# 40 um of the band under the west stack; 302 rows (1,141.56 um) leave the
# pins 23 um of escape under the stack's corner. 4,082 sites (1,959.36 um)
# make the die the least width of 1.7:1.
# Die 1,979.52 x 1,164.24 um (2,304,636 um2, 1.70:1).
CORE_SITES := 4082
CORE_ROWS := 302
MACRO_ARRANGEMENT := stacks

# Each constant input gets its own tie cell, 5 um from it, so that the
# 6,203 reset pins of the flops without a reset hang on no buffer tree
TIE_SEPARATION := 5

# Power grid: the straps' pitch stays; the offset puts them at x = 36.08 +
# 50k um, clear of the vertical corridors along both stacks' inner edges
# (x of about 410 to 425 and 1,552 to 1,569 um in this core)
STRAP_OFFSET := 26.0

# Routing: detailed routing starts with no global overflow
ROUTE_OVERFLOW_LIMIT := 0
STACK_CORNER_SIZE := 40
FILL_SOFT_BLOCKAGES := 0

# Scan: each chain runs out and back from its own pins. The band under the
# west stack, where the test pins are, holds the register interface on
# reg_clk, so the clk flops nearest the pins (the register file's read data
# and the input stage's skid registers) lie 150 to 300 um from them.
SCAN_ORDER := ports
SCAN_END_REACH := 350

# Spare cells: the grade's clusters on a grid of 250 um, which gives about
# 1.5% of the cells; clusters keep 30 um from the stacks, so that
# legalization moves none into a channel
SPARE_PITCH := 250
SPARE_STACK_MARGIN := 30
SPARE_STACKS_FREE := 1

# Picture of the routed derivative, committed under runs/
ROUTED_PICTURE := runs/routed_x16.png
