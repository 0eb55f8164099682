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

# Floorplan: core of 5,562 sites by 392 rows (2,669.76 x 1,481.76 um)
CORE_SITES := 5562
CORE_ROWS := 392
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
FLOORPLAN_SETTINGS := SITE CORE_SITES CORE_ROWS CORE_MARGIN_X CORE_MARGIN_Y TRACK_PITCH_X TRACK_PITCH_Y \
  MACRO_HALO STACK_CHANNEL STACK_GAP PIN_LAYER_SOUTH PIN_LAYER_WEST PIN_WIDTH PIN_DEPTH \
  SOUTH_FREE_SHARE SIGNAL_LAYERS DONT_USE

# Power grid
RAIL_WIDTH := 0.44
STRAP_WIDTH := 6.0
STRAP_PITCH := 100.0
STRAP_OFFSET := 40.0
MACRO_STRAP_WIDTH := 4.0
MACRO_STRAP_PITCH := 24.0
MACRO_STRAP_OFFSET := 6.0
MACRO_GRID_HALO := 1.0
PDN_SETTINGS := RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET MACRO_STRAP_WIDTH \
  MACRO_STRAP_PITCH MACRO_STRAP_OFFSET MACRO_GRID_HALO

# Scan
SCAN_CHAINS_CORE := 7
SCAN_SETTINGS := SCAN_CHAINS_CORE

# Placement
PLACE_DENSITY := 0.60
PORT_BUFFER := sg13g2_buf_4
PLACE_SETTINGS := PLACE_DENSITY PORT_BUFFER SIGNAL_LAYERS CLOCK_LAYERS DONT_USE

# Floorplan targets held by the check
# Utilization counts cells without fill and the SRAMs over the core
TARGET_UTILIZATION := 53
UTILIZATION_TOLERANCE := 4
