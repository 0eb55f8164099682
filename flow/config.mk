# Sizes and settings of the seamark_dhc flow, by stage

DESIGN := seamark_dhc
GRAY_BINS := 16
THREADS := 8

# Kit
# Technology and cell LEF come from the flow platform, as sign-off reads them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM_NAME).lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl

# Sources and constraints
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
COMMON_SDC := constraints/common.sdc

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_EFFORT := 2
CLOCK_GATE_CELL := sg13g2_slgcp_1
# Scan flops come in after the floorplan, and delay cells only with hold repair
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
SYNTH_SETTINGS := GRAY_BINS SYNTH_EFFORT CLOCK_GATE_CELL SYNTH_DONT_USE

# Layout
FLOW_DIR ?= build/flow
SITE := CoreSite
DONT_USE := sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SIGNAL_LAYERS := Metal1-Metal5
CLOCK_LAYERS := Metal2-Metal5

# Floorplan: core of 5,336 sites by 376 rows (2,561.28 x 1,421.28 um, 1.80:1),
# sized for 53% utilization from the first routed cell area of 724,163 um2
CORE_SITES := 5336
CORE_ROWS := 376
# Margins of whole sites and rows keep the core on the die's placement grid
CORE_MARGIN_X := 10.08
CORE_MARGIN_Y := 11.34
TRACK_PITCH_X := 0.48
TRACK_PITCH_Y := 0.42
MACRO_HALO := 4.0
# Channels of 24 rows hold the bank logic; the back-to-back gap is 3 rows
STACK_CHANNEL := 90.72
STACK_GAP := 11.34
PIN_LAYER_SOUTH := Metal2
PIN_LAYER_WEST := Metal3
PIN_WIDTH := 0.2
PIN_DEPTH := 1.0
# The east quarter of the south edge is kept for the second stepping's returning bus
SOUTH_FREE_SHARE := 0.25
# 1 puts the returning bus there, as the second stepping's pin plan has it
RETURN_BUS_EAST := 0
# SRAM arrangement: stacks (two stacks of four at the west and east edges,
# in every revision before the 512x16 derivative) or rows (two rows of four
# along the north edge, ROW_GAP um apart, the south row's pins up to a shared
# channel with LOWER_ROW_ORIENT = MX or down to the logic with R0). With rows
# the south pins keep SOUTH_PIN_MARGIN um from the core's corners.
MACRO_ARRANGEMENT := stacks
ROW_GAP := 40
LOWER_ROW_ORIENT := MX
SOUTH_PIN_MARGIN := 40
# 0 leaves the synthesized tie cells shared, as in the revisions before the
# 512x16 derivative; above 0 each constant input gets its own tie cell at
# that gap (um)
TIE_SEPARATION := 0
FLOORPLAN_SETTINGS := SITE CORE_SITES CORE_ROWS CORE_MARGIN_X CORE_MARGIN_Y TRACK_PITCH_X TRACK_PITCH_Y \
  MACRO_HALO STACK_CHANNEL STACK_GAP PIN_LAYER_SOUTH PIN_LAYER_WEST PIN_WIDTH PIN_DEPTH \
  SOUTH_FREE_SHARE RETURN_BUS_EAST SIGNAL_LAYERS DONT_USE MACRO_ARRANGEMENT ROW_GAP LOWER_ROW_ORIENT SOUTH_PIN_MARGIN TIE_SEPARATION

# Power grid
RAIL_WIDTH := 0.44
STRAP_WIDTH := 6.0
STRAP_PITCH := 100.0
# The offset keeps every TopMetal1 strap, and its via stacks, out of the
# vertical routing corridors along the stacks' inner edges (x of about 693
# to 708 and 1,870 to 1,888 um)
STRAP_OFFSET := 54.0
# Cut columns in each via of a strap's stack down to the rails
STRAP_VIA_COLUMNS := 4
MACRO_STRAP_WIDTH := 4.0
MACRO_STRAP_PITCH := 24.0
MACRO_STRAP_OFFSET := 6.0
MACRO_GRID_HALO := 1.0
PDN_SETTINGS := RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET STRAP_VIA_COLUMNS MACRO_STRAP_WIDTH \
  MACRO_STRAP_PITCH MACRO_STRAP_OFFSET MACRO_GRID_HALO

# Scan
SCAN_CHAINS_CORE := 7
# Chain order: serpentine (rows of the whole core, shared out among the
# chains) or ports (each chain out and back from its own pins, in bands of
# SCAN_BAND um), its first and last flops the free ones nearest its pins
# after the timing-driven placement. With ports the floorplan check holds
# them within SCAN_END_REACH um of the pins.
SCAN_ORDER := serpentine
SCAN_BAND := 40
SCAN_END_REACH :=
SCAN_SETTINGS := SCAN_CHAINS_CORE SCAN_ORDER SCAN_BAND

# Placement
# Density and the routability target keep global routing free of overflow;
# cells under the TopMetal1 straps stay at STRAP_DENSITY percent
PLACE_DENSITY := 0.50
PLACE_ROUTABILITY_TARGET := 0.7
STRAP_DENSITY := 50
PORT_BUFFER := sg13g2_buf_4
# Placement trials of the speed grade, off in every revision: 1 fixes each
# wide-bus port's buffer and registers at its pin, in the south band of
# PORT_REGISTER_BAND um, through the timing-driven placement; cells that
# match PLACE_REGION_CELLS are kept inside PLACE_REGION_BOXES (x and y low,
# x and y high, um)
PORT_REGISTERS := 0
PORT_REGISTER_PORTS := ^(pix|dfo|dfr|def)_
PORT_REGISTER_BAND := 40
PLACE_REGION_CELLS :=
PLACE_REGION_BOXES :=
# Groups of cells held near a point through the timing-driven placement
# (instance pattern, x and y in um, for each group), in rows of at most
# PLACE_NEAR_WIDTH um; none in the released revisions
PLACE_NEAR :=
PLACE_NEAR_WIDTH := 60
# 1 keeps repair off the port nets after buffer_ports, off in the released
# revisions
PORT_NETS_FIXED := 0
# Density at the stacks' inner corners over the south band, off in the
# released revisions
STACK_CORNER_DENSITY := 0
STACK_CORNER_SIZE := 40
# Spare cells, off in the released revisions (the speed grade's settings
# are in grade150/config.mk)
SPARE_CELLS := 0
PLACE_SETTINGS := PLACE_DENSITY PLACE_ROUTABILITY_TARGET STRAP_DENSITY PORT_BUFFER PORT_REGISTERS PORT_REGISTER_PORTS \
  PORT_REGISTER_BAND PLACE_REGION_CELLS PLACE_REGION_BOXES PLACE_NEAR PLACE_NEAR_WIDTH SIGNAL_LAYERS CLOCK_LAYERS DONT_USE SPARE_CELLS \
  STACK_CORNER_DENSITY STACK_CORNER_SIZE PORT_NETS_FIXED

# Floorplan targets held by the check
# Utilization counts cells without fill and the SRAMs over the core
TARGET_UTILIZATION := 53
UTILIZATION_TOLERANCE := 4

# Clock trees
# Leaves drive 8 clock pins at most, IHP's fanout limit. The SRAMs' own
# branch leads the registers by SRAM_CLOCK_ADVANCE at the slow corner.
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.15
SRAM_CLOCK_ADVANCE := 1.0
SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.1
# Slew aim of the register trees at the registers; empty keeps the
# libraries' own aim
CTS_MAX_SLEW :=
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW SRAM_CLOCK_ADVANCE SETUP_MARGIN HOLD_MARGIN

# Routing
# Capacity left to global routing on each layer; Metal2 and Metal3 keep
# room for pin access in the channels
ROUTE_ADJUST_METAL2 := 0.65
ROUTE_ADJUST_METAL3 := 0.5
ROUTE_ADJUST_UPPER := 0.15
# Setup may miss by at most this much on global routes before detailed routing
ROUTE_SETUP_LIMIT := 0.1
# Overflow left on up to SPREAD_LIMIT gcell edges spreads the cells within
# SPREAD_REACH um of them by a site on each side
SPREAD_LIMIT := 20
SPREAD_REACH := 15.0
# Gcell edges still over after spreading that may go to detailed routing
ROUTE_OVERFLOW_LIMIT := 0
ANTENNA_DIODE := sg13g2_antennanp
ANTENNA_MARGIN := 30
ROUTE_SETTINGS := ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_SETUP_LIMIT SPREAD_LIMIT SPREAD_REACH ROUTE_OVERFLOW_LIMIT \
  ANTENNA_DIODE ANTENNA_MARGIN SIGNAL_LAYERS CLOCK_LAYERS

# Repair of the routed design
REPAIR_ROUNDS := 3
ROUTED_SETUP_MARGIN := 0.0
ROUTED_HOLD_MARGIN := 0.05
# Capacitance factors of the slow and fast corners in the routed repair;
# empty times the extraction as it is
REPAIR_CAP_SCALE :=
# Ports that case analysis holds in the functional mode but that the
# routed repair lets go for the electrical limits; none in the released
# revisions
REPAIR_LIVE_PORTS :=
REPAIR_SETTINGS := REPAIR_ROUNDS ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN REPAIR_CAP_SCALE REPAIR_LIVE_PORTS

# Fill and extraction
# Fill cells alone, no decap: IHP's decap cells break rule M1.b
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# 1 removes the placement's density blockages before fill
FILL_SOFT_BLOCKAGES := 0
FINISH_SETTINGS := FILL_CELLS RCX_RULES FILL_SOFT_BLOCKAGES

# GDS: the flow's KLayout technology and layer map, the cells' and SRAM's layouts
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_NAME).gds
