# Third revision (seamark_dhc_floor): settings over flow/config.mk and
# grade150/config.mk
#
# The third revision's RTL, laid out anew from synthesis at clk = 8.333 ns in
# the base's die, which the chip keeps, with the second stepping's pins and
# constraints and spare cells as in the grade. make includes this file after
# the grade's in the sub-make that eco/floor/layout.mk starts with
# GRADE=floor, so every stage writes under build/floor/.

FLOOR_DIR := build/floor
SYNTH_DIR := $(FLOOR_DIR)/synth
FLOW_DIR := $(FLOOR_DIR)/flow
FINAL_DIR := $(FLOOR_DIR)/final
CHECKS_DIR := $(FLOOR_DIR)/simchecks
EQUIVALENCE_DIR := $(FLOOR_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(FLOOR_DIR)/equivalence_final

# Sources: the revision's fixed copy
RTL_SOURCES := $(addprefix build/floor/src/,$(sort $(wildcard rtl/*.sv)))

# Constraints: the second stepping's, clk at 8.333 ns with 4.2 ns budgets on
# the wide buses
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
COMMON_SDC := eco/common.sdc

# Clock trees: the SRAMs' branch leads the registers by about 1 ns at the
# slow corner, as in the base at the same period
SRAM_CLOCK_ADVANCE := 1.0

# Picture of the routed revision, committed under runs/
ROUTED_PICTURE := runs/routed_floor.png

# Scan exit check: the register file's running synchronizer and access
# pipeline are loaded as a running, idle core
SCAN_EXIT_EXTRA_FLOPS := u_reg_file.u_running_sync u_reg_file.performed
SCAN_EXIT_PLUSARGS := +running_sync
