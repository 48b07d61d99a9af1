# ECO 1 layout with laypnr in OpenROAD-flow-scripts

ECO1_THREADS  := 8
ECO1_BASE     := $(BUILD)/pnr/results/ihp-sg13g2/tpp/base
ECO1_RESULTS  := $(BUILD)/pnr/results/ihp-sg13g2/tpp/eco1
ECO1_REPORTS  := $(BUILD)/pnr/reports/ihp-sg13g2/tpp/eco1
ECO1_LOGS     := $(BUILD)/pnr/logs/ihp-sg13g2/tpp/eco1
ECO1_WORK     := $(ECO1_DIR)/layout
ECO1_GDS      := $(ECO1_RESULTS)/6_final.gds
ECO1_SCAN_MAP := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
ECO1_LIBERTY  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Settings of the layout script
# New flops join the clk_core chains 12 to 18, and the router gets three rounds of antenna repair.
# The hold margin is 5 ps over the release's 0.05 ns, so that the transpose SRAMs' data inputs keep
# at least the +0.052 ns of release 1.0 at the fast corner. The setup margin of 0.3 ns has repair
# buffer the long data wires of new flops that stand beside their clock siblings, instead of
# leaving those paths near 0. Register outputs whose paths have under 2 ns of setup slack get a
# buffer for the patch's loads.
# No new flop joins a chain behind a ring select or a calibration data register, whose outputs
# start the tower adders' paths, so that the scan wire loads none of them.
ECO1_CHAIN_AVOID := u_adder*.ring_select* u_cal*.data*
export ECO1_PREFIX          := eco1_
export ECO1_ANTENNA_ROUNDS  := 3
export ECO1_REPAIR_ROUNDS   := 4
export ECO1_ISOLATION_SLACK := 2.0
export ECO1_HOLD_MARGIN     := 0.055
export ECO1_SETUP_MARGIN    := 0.3
export ECO1_ISOLATION_BUFFER := sg13g2_buf_1
export ECO1_BASE_ODB        := $(abspath $(ECO1_BASE))/6_final.odb
export ECO1_BASE_SDC        := $(abspath $(ECO1_BASE))/6_final.sdc
export ECO1_PLAN            := $(abspath $(ECO1_WORK))/plan.tcl

ECO1_FLOW = ECO1_WORK=$(abspath $(ECO1_WORK)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/pnr) \
	FLOW_VARIANT=eco1 \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(ECO1_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO1_SYNTH)) \
	SDC_FILE=$(abspath constraints/tpp_func.sdc)

ECO1_INPUTS := $(ECO1_SYNTH) $(SYNTH_DIR)/tpp.v $(addprefix $(ECO1_BASE)/,6_final.odb 6_final.def 6_final.v \
               6_final.sdc scan_chains.txt 3_2_place_start.def) scripts/eco_cones.py eco/eco1_layout.tcl \
               flow/route_modes.tcl flow/config.mk flow/late.mk tools/eco1.mk $(SDC_FILES)

$(eval $(call content_stamp,eco1_layout,$(ECO1_INPUTS),THREADS=$(ECO1_THREADS),$(ECO1_SYNTH)))

.PHONY: eco1-layout eco1-plan

eco1-layout: $(ECO1_GDS)

# Patch plan from the netlists
eco1-plan:
	@mkdir -p $(ECO1_WORK)
	python3 scripts/eco_cones.py --old $(SYNTH_DIR)/tpp.v --new $(ECO1_SYNTH) \
	  --routed $(ECO1_BASE)/6_final.v --routed-def $(ECO1_BASE)/6_final.def --chains $(ECO1_BASE)/scan_chains.txt \
	  --liberty $(ECO1_LIBERTY) --prefix $(ECO1_PREFIX) --scan-map "$(ECO1_SCAN_MAP)" --scan-chains clk_core:12-18 --isolation-distance 0 \
	  --chain-avoid "$(ECO1_CHAIN_AVOID)" \
	  --plan $(ECO1_WORK)/plan.tcl --chains-out $(ECO1_WORK)/scan_chains.txt --summary $(ECO1_WORK)/summary.txt \
	  2>&1 | tee $(ECO1_WORK)/plan.log

# Patch, place, route, repair and fill, then the flow's final report and stream-out
# The variant's folders are emptied first, since the flow goes by file dates alone.
$(ECO1_GDS): $(STAMPS)/eco1_layout.sha256
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) $(ECO1_WORK)
	$(MAKE) --no-print-directory eco1-plan
	$(ECO1_FLOW) run RUN_SCRIPT=$(abspath eco/eco1_layout.tcl) RUN_LOG_NAME_STEM=6_eco1
	@grep -q '^ECO1: cells added' $(ECO1_LOGS)/6_eco1.log || { echo "eco1: the layout script did not finish"; exit 1; }
	@test -s $(ECO1_RESULTS)/6_1_fill.odb || { echo "eco1: no 6_1_fill.odb"; exit 1; }
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report do-gds
	cp $(ECO1_WORK)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	cp $(ECO1_BASE)/3_2_place_start.def $(ECO1_RESULTS)/3_2_place_start.def
	@test -f $(ECO1_REPORTS)/6_eco1_drc.rpt || { echo "eco1: no router violation report"; exit 1; }
	@if [ -s $(ECO1_REPORTS)/6_eco1_drc.rpt ]; then \
		echo "eco1: router violations, see $(ECO1_REPORTS)/6_eco1_drc.rpt"; exit 1; fi
	@if grep -q '^ECO1: [1-9][0-9]* antenna violations' $(ECO1_LOGS)/6_eco1.log; then \
		echo "eco1: antenna violations left, see $(ECO1_REPORTS)/6_eco1_antennas.rpt"; exit 1; fi
	@test -s $@ || { echo "eco1: no final GDS"; exit 1; }
	@grep '^ECO1:' $(ECO1_LOGS)/6_eco1.log
