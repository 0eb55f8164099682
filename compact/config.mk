# Compact derivative (seamark_dhc_compact): settings over flow/config.mk and
# grade150/config.mk
#
# The speed grade's RTL with the derivative's REVISION patch, laid out anew
# from synthesis at clk = 8.333 ns in a die a fifth smaller than the base's,
# with the second stepping's pins and constraints and spare cells as in the
# grade. make includes this file after the grade's in the sub-make that
# compact/compact.mk starts with GRADE=compact, so every stage writes under
# build/compact/. The plan behind each figure is in the specification,
# "Compact derivative".

COMPACT_DIR := build/compact
SYNTH_DIR := $(COMPACT_DIR)/synth
FLOW_DIR := $(COMPACT_DIR)/flow
FINAL_DIR := $(COMPACT_DIR)/final
CHECKS_DIR := $(COMPACT_DIR)/simchecks
EQUIVALENCE_DIR := $(COMPACT_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(COMPACT_DIR)/equivalence_final

# Sources: the grade's patched copy with the derivative's patch over it
RTL_SOURCES := $(addprefix build/compact/src/,$(sort $(wildcard rtl/*.sv)))

# Constraints: the second stepping's, clk at 8.333 ns with 4.2 ns budgets on
# the wide buses
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
COMMON_SDC := eco/common.sdc

# Floorplan
# The stacks with their channels and gap are 1,071.86 um tall; the core is
# 335 rows (1,266.30 um), which leaves a south band of 194.44 um under them,
# and 4,774 sites (2,291.52 um) wide, 1.81:1. Die 2,311.68 x 1,288.98 um
# (2,979,708 um2, 1.79:1).
CORE_SITES := 4774
CORE_ROWS := 335

# Power grid: the straps' pitch stays; the offset puts them at x = 20.08 +
# 50k um, 25 um either side of the west stack's inner edge and clear of the
# vertical corridors along both stacks (x of about 693 to 708 and 1,595 to
# 1,612 um in this core)
STRAP_OFFSET := 10.0

# Placement: the band under the stacks is 44% shorter than the base's, and
# the wires of the register file turn north at the west stack's inner
# corner, so the corners are held to half density over 80 um
STACK_CORNER_SIZE := 80

# Routing: gcell edges one track over the derated capacity, at the stack
# corners and in the core margin beside the register port's pins, go to
# detailed routing, which closes them (run records "Compact derivative:
# floorplan and routing trials" and "Fixes in the revisions that the chip
# takes"). The fixes' cells took them from 4 edges to 15.
ROUTE_OVERFLOW_LIMIT := 15

# Clock trees: the SRAMs' branch leads the registers by about 1 ns at the
# slow corner, as in the base at the same period. The register trees aim at
# 0.2 ns at the registers, not the libraries' 0.09 ns, which took 1.4 mW of
# tree buffers more than the power limit allows (run record "Compact
# derivative: closure by path class and power")
SRAM_CLOCK_ADVANCE := 1.0
CTS_MAX_SLEW := 0.2

# Fill goes everywhere: the stack corners' density blockages left one-site
# fill cells at their edges, which break the minimum pSD area
FILL_SOFT_BLOCKAGES := 1

# Spare cells: the grade's clusters on a grid scaled to the die's width
SPARE_PITCH := 310

# Picture of the routed derivative, committed under runs/
ROUTED_PICTURE := runs/routed_compact.png

# Scan exit check: the register file's running synchronizer and access
# pipeline are loaded as a running, idle core (this revision only; the
# 512x16 revisions set their own)
ifeq ($(GRADE),compact)
SCAN_EXIT_EXTRA_FLOPS := u_reg_file.u_running_sync u_reg_file.performed
SCAN_EXIT_PLUSARGS := +running_sync
endif
