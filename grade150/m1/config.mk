# First stepping of the 150 MHz grade (seamark_dhc_150_m1): settings over
# flow/config.mk and grade150/config.mk
#
# The grade's RTL with the REVISION register, laid out anew from synthesis
# with every setting of the grade: clk = 6.667 ns, the grade's constraints,
# die, pins and spare cells. make includes this file after the grade's in the
# sub-make that grade150/m1/layout.mk starts with GRADE=m1, so every stage
# writes under build/m1/.

M1_DIR := build/m1
SYNTH_DIR := $(M1_DIR)/synth
FLOW_DIR := $(M1_DIR)/flow
FINAL_DIR := $(M1_DIR)/final
CHECKS_DIR := $(M1_DIR)/simchecks
EQUIVALENCE_DIR := $(M1_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(M1_DIR)/equivalence_final

# Sources: the stepping's fixed copy
RTL_SOURCES := $(addprefix build/m1/src/,$(sort $(wildcard rtl/*.sv)))

# Picture of the routed stepping, committed under runs/
ROUTED_PICTURE := runs/routed_150_m1.png

# Scan exit check: the register file's running synchronizer and access
# pipeline are loaded as a running, idle core
SCAN_EXIT_EXTRA_FLOPS := u_reg_file.u_running_sync u_reg_file.performed
SCAN_EXIT_PLUSARGS := +running_sync
