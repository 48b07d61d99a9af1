# Layout through placement with laypnr in OpenROAD-flow-scripts

PNR_EXE     ?= $(shell command -v laypnr)
PNR_THREADS ?= 4
PNR_NETLIST ?= build/synth/tpp.v
PNR_SDC     ?= constraints/tpp_func.sdc
PNR_WORK    ?= build/pnr
PNR_VARIANT ?= base

PNR_RESULTS := $(abspath $(PNR_WORK))/results/ihp-sg13g2/tpp/$(PNR_VARIANT)
PNR_LOGS    := $(abspath $(PNR_WORK))/logs/ihp-sg13g2/tpp/$(PNR_VARIANT)
PNR_REPORTS := $(abspath $(PNR_WORK))/reports/ihp-sg13g2/tpp/$(PNR_VARIANT)

# The netlist enters the flow as its synthesis result, so make runs no synthesis of its own
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(PNR_WORK)) \
	FLOW_VARIANT=$(PNR_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# Messages by which the timer reports a constraint that matches nothing
PNR_UNMATCHED = STA-0349|STA-0350|STA-0351|STA-0352|STA-0353|STA-0471

.PHONY: pnr_netlist floorplan place place_again check_floorplan layout_picture

# Hand the netlist and the constraints to the flow
# The constraints are sourced from their own folder, since they source their neighbours.
pnr_netlist: $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.*
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PNR_SDC))" > $(PNR_RESULTS)/1_2_yosys.sdc

# Floorplan, macros, pins, scan swap and power grid
floorplan: pnr_netlist
	$(PNR_FLOW) clean_floorplan floorplan
	@for log in 1_synth 2_1_floorplan; do \
		test -s $(PNR_LOGS)/$$log.log || { echo "floorplan: no $$log log to read"; exit 1; }; \
		if grep -E '$(PNR_UNMATCHED)' $(PNR_LOGS)/$$log.log; then \
			echo "floorplan: a constraint matches nothing"; exit 1; fi; \
	done

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	$(PNR_FLOW) clean_place place

# Placement again from the saved floorplan, after a change to the placement steps alone
place_again:
	$(PNR_FLOW) clean_place place

# Hold the placed design to the floorplan and scan targets
check_floorplan:
	PLACED_DEF=$(PNR_RESULTS)/3_place.def START_DEF=$(PNR_RESULTS)/3_2_place_start.def \
	FLOW_CONFIG=$(abspath flow/config.mk) \
	timeout 600 openroad -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl

# Small picture of the placed design
layout_picture:
	PLACED_DEF=$(PNR_RESULTS)/3_place.def PICTURE=runs/tpp_place.png QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -exit -no_init scripts/layout_picture.tcl
