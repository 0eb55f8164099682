# Speed grade 150 MHz (seamark_dhc_150): settings over flow/config.mk
#
# The third revision's RTL with the grade's patch and the second stepping's
# pins, laid out anew from synthesis at clk = 6.667 ns in the base's die,
# with spare cells. make includes this file in the sub-make that
# grade150/grade.mk starts with GRADE=150, so every stage writes under
# build/g150/ and the released revisions' builds and settings stay as they
# are.

G150_DIR := build/g150
SYNTH_DIR := $(G150_DIR)/synth
FLOW_DIR := $(G150_DIR)/flow
FINAL_DIR := $(G150_DIR)/final
CHECKS_DIR := $(G150_DIR)/simchecks
EQUIVALENCE_DIR := $(G150_DIR)/equivalence
EQUIVALENCE_FINAL_DIR := $(G150_DIR)/equivalence_final

# Sources: the third revision's patched copy of the RTL with the grade's patch
RTL_SOURCES := $(addprefix build/g150/src/,$(sort $(wildcard rtl/*.sv)))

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
# Routed repair: sign-off and the hand-off's flat timing read the slow
# corner's capacitance 1.12 times and the fast corner's 0.88 times the
# extraction, so the routed rounds time the corners so too, and run while
# setup is under 0.10 ns, the grade's margin on the hand-off's flat paths
REPAIR_CAP_SCALE := 1.12 0.88
ROUTED_SETUP_MARGIN := 0.10
# Picture of the routed grade, committed under runs/
ROUTED_PICTURE := runs/routed_150.png

# Port nets fixed: a repair after the tree once joined reg_rst_n's two
# synchronizer flops straight to the pin, around its buffer
PORT_NETS_FIXED := 1

# The stacks' inner corners over the south band at half density: one gcell
# edge there overflowed after repair in a global route of the grade
STACK_CORNER_DENSITY := 50

# Spare cells
# Clusters of fifteen cells: a scan flop with reset, two inverters, two
# NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, an AND2, an OR2 and
# a BUF_4, with four low ties and one free high tie. The grid's pitch and the
# dense spots are derived in the specification.
SPARE_CELLS := 1
SPARE_CLUSTER := sg13g2_sdfrbpq_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 \
  sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_buf_4 1
SPARE_TIE := sg13g2_tielo
SPARE_FREE_TIE := sg13g2_tiehi
SPARE_TIE_FANOUT := 8
SPARE_PITCH := 350
SPARE_STACK_MARGIN := 10
SPARE_DENSE_CELLS := u_reg_file.read_data* u_reg_if.hold_addr* u_classifier.* u_table.*
SPARE_PORT_BUSES := pix_data dfo_data dfr_data def_data
SPARE_PORT_HEIGHT := 30
SPARE_CHANNEL_MIN := 40
SPARE_MOUTH_DEPTH := 30
SPARE_MIN_DISTANCE := 80
# The spare check's reach: the channels between a stack's macros hold no
# spares, so their far ends lie up to about 800 um from the clusters at
# their mouths; everywhere else the grid keeps a spare within about 400 um
SPARE_REACH := 850
PLACE_SETTINGS += SPARE_CLUSTER SPARE_TIE SPARE_FREE_TIE SPARE_TIE_FANOUT SPARE_PITCH SPARE_STACK_MARGIN \
  SPARE_DENSE_CELLS SPARE_PORT_BUSES SPARE_PORT_HEIGHT SPARE_CHANNEL_MIN SPARE_MOUTH_DEPTH SPARE_MIN_DISTANCE
