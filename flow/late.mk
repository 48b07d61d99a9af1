# Layout settings after placement

# Clock trees
# The trunk, the H-tree and the lane roots are built by script, and the tool builds the
# trees below them within the skew bound.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TRUNK_CELL       = sg13g2_buf_16
export CLOCK_DRIVER_CELL      = sg13g2_buf_8
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_TREE_CELLS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRUNK_SPACING    = 800
export CLOCK_TRUNK_LAYERS     = Metal5-TopMetal1
export CLOCK_LANE_LAG_CELLS   = sg13g2_buf_2 sg13g2_buf_2
export CTS_CLUSTER_SIZE       = 8
export CLOCK_SKEW_BOUND       = 0.25
export CLOCK_SINK_SLEW        = 0.2

# Repair behind the tree
# The flow unsets SDC_FILE before this stage, so the constraints come under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/tpp_func.sdc
