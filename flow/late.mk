# Layout settings after placement

# Clock trees
# The trunk, the H-tree and the lane roots are built by script, and the tool builds the
# trees below them within the skew bound.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TRUNK_CELL       = sg13g2_buf_16
export CLOCK_DRIVER_CELL      = sg13g2_buf_8
export CLOCK_LANE_ROOT_CELL   = sg13g2_buf_16
export CLOCK_GATE_DRIVER_CELL = sg13g2_buf_8
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_TREE_CELLS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRUNK_SPACING    = 800
export CLOCK_TRUNK_LAYERS     = Metal5-TopMetal1
export CLOCK_LANE_LAG_CELLS   = sg13g2_buf_2 sg13g2_buf_2
export CTS_CLUSTER_SIZE       = 8
export CLOCK_SKEW_BOUND       = 0.15
export CLOCK_TAP_DELAY_CELL   = sg13g2_buf_4
export CLOCK_TAP_STEP         = 0.08
export CLOCK_TAP_ROUNDS       = 6
export CLOCK_SINK_SLEW        = 0.2

# Release 1.2 builds its trees for power
# The tool's trees take no 16x buffer, and each lane root drives its gate drivers and lag
# chain with an 8x buffer and each group of eight entry gates with a 4x one.
ifeq ($(FLOW_VARIANT),lp)
export CLOCK_TREE_CELLS       = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_LANE_ROOT_CELL   = sg13g2_buf_8
export CLOCK_GATE_DRIVER_CELL = sg13g2_buf_4
endif

# Repair behind the tree
# The flow unsets SDC_FILE before this stage, so the constraints come under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_BUFFER_CELL       = sg13g2_buf_4
export PORT_BUFFER_CELLS      = sg13g2_buf_*
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/tpp_func.sdc
export SHIFT_CONSTRAINTS_SDC  = $(PROJECT_DIR)/constraints/tpp_shift.sdc

# Global route
# The layer adjustments come with FASTROUTE_TCL, and both modes are timed again before the
# repair on global-route parasitics. Antennas are repaired after the route in a
# step of their own, with a margin below the allowed ratios.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_modes.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
export ANTENNA_RATIO_MARGIN  = 30
export ANTENNA_DIODE_CELL    = sg13g2_antennanp

# Detailed route
# Fill cells go in ahead of the detailed route, which then routes clean around them.
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/fill.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Timing ECO on the routed database
# The ECO runs where the flow would lay metal fill, times both modes at both corners with the
# capacitance scaled as sign-off scales it, and repairs where they miss these margins.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_RC_SCALE          = slow 1.12 fast 0.88
export ECO_SETUP_MARGIN      = 0.0
export ECO_HOLD_MARGIN       = 0.05
export ECO_FILL_CELLS        = $(FILL_CELLS)
export ECO_RECOVER_POWER     = 0

# Release 1.2 also downsizes on the routed database
# Its recovery leaves every path with at least 1.4 ns of setup slack on the sign-off basis, above
# the tower adder floor of 1.3424 ns and the 0.46 ns that the metal fill costs at most. Its hold
# margin is 0.08 ns, since sign-off read the transpose A_DIN pins up to 0.014 ns below the stage's
# own figure, under their floor of 0.052 ns, with a margin of 0.065 ns. Sign-off builds its
# database from the DEF, and extracts the wide wires of the clock trunk with more resistance and
# less capacitance than the stage does on the routed database.
ifeq ($(FLOW_VARIANT),lp)
export ECO_RECOVER_POWER        = 100
export ECO_RECOVER_SETUP_MARGIN = 1.4
export ECO_HOLD_MARGIN          = 0.08
endif
