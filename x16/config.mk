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
# Core of 302 rows (1,141.56 um) and 4,342 sites (2,084.16 um), 1.83:1;
# die 2,104.32 x 1,164.24 um (2,449,934 um2, 1.81:1)
CORE_SITES := 4342
CORE_ROWS := 302

# Routing: detailed routing starts with no global overflow
ROUTE_OVERFLOW_LIMIT := 0
STACK_CORNER_SIZE := 40

# Spare cells: the grade's clusters on a grid scaled to the die's width
SPARE_PITCH := 290

# Picture of the routed derivative, committed under runs/
ROUTED_PICTURE := runs/routed_x16.png
