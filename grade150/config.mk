# Speed grade 150 MHz (seamark_dhc_150): settings over flow/config.mk
#
# The third revision's RTL and the second stepping's pins, laid out anew
# from synthesis at clk = 6.667 ns in the base's die. make includes this
# file in the sub-make that grade150/grade.mk starts with GRADE=150, so
# every stage writes under build/g150/ and the released revisions' builds
# and settings stay as they are.

G150_DIR := build/g150
SYNTH_DIR := $(G150_DIR)/synth
FLOW_DIR := $(G150_DIR)/flow
FINAL_DIR := $(G150_DIR)/final
CHECKS_DIR := $(G150_DIR)/simchecks
EQUIVALENCE_DIR := $(G150_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(G150_DIR)/equivalence_final

# Sources: the third revision's patched copy of the RTL
RTL_SOURCES := $(addprefix build/floor/src/,$(sort $(wildcard rtl/*.sv)))

# Constraints of the grade by mode
FUNC_SDC := grade150/func.sdc
SHIFT_SDC := grade150/shift.sdc
COMMON_SDC := grade150/common.sdc

# Pins: the second stepping's plan
RETURN_BUS_EAST := 1
PIN_PLAN := eco
export PIN_PLAN

# The die is the base's, which the chip keeps: utilization is reported by
# the floorplan check, not held to the base's target
UTILIZATION_HELD := 0
export UTILIZATION_HELD

# Clock trees: the SRAMs' branch leads the registers by more, since the
# SRAM's access takes 6.56 ns of the 6.667 ns period at the slow corner
SRAM_CLOCK_ADVANCE := 1.5
# Picture of the routed grade, committed under runs/
ROUTED_PICTURE := runs/routed_150.png
