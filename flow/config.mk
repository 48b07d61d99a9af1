# Layout settings of tpp

export DESIGN_NAME = tpp
export PLATFORM    = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tpp.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/tpp_func.sdc

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# Pin placement is a script of its own, so the pad views stay out
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# The outline was fixed at RTL freeze, from 53% starting utilization at 1.6:1. The floorplan
# stage stops when the netlist, counted with its scan flops and tie cells, leaves the range of
# one point either side, which the later units of release 1.2 use in the fixed outline.
export DIE_AREA                    = 0 0 2111.04 1319.22
export CORE_AREA                   = 10.08 11.34 2100.96 1307.88
export FLOORPLAN_UTILIZATION_RANGE = 52.0 54.0
export PRE_FLOORPLAN_TCL           = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

# Scan flops by plain flop
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                       sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_CLOCK_GATES = sg13g2_slgcp_1

# Macros
# Channel widths and halos are in microns. The SRAM positions follow from them and the SRAM sizes.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export LANE_UNITS          = u_rx u_buf u_reader u_rst_rx u_rst_rdr
export LANE_DENSITY        = 0.60
export SRAM_PIN_HALO       = 40
export SRAM_SIDE_HALO      = 10
export ADDER_CHANNEL       = 60
export TRANSPOSE_CHANNEL   = 80

# Power grid
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_start.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/lane_release.tcl
export SCAN_CHAINS_PER_DOMAIN = rx_clk0 3 rx_clk1 3 rx_clk2 3 rx_clk3 3 clk_core 7 hclk 1
export SCAN_CHAIN_LIMIT       = 600
export SCAN_FIRST_STAGE       = *.stage1*
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_check.tcl
export ASYNCHRONOUS_INPUTS    = rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n

# Clock tree and repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT   = 100

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Clock tree, routing and the stages after them
include $(FLOW_DIR)/late.mk
