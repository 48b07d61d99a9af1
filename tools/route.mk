# Layout after placement with laypnr in OpenROAD-flow-scripts

include tools/pnr.mk

LATE_INPUTS := flow/late.mk flow/config.mk
CTS_INPUTS  := flow/cts.tcl flow/cts_repair.tcl flow/route_modes.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS  := flow/fastroute.tcl flow/route_modes.tcl flow/antenna.tcl
DRT_INPUTS  := flow/fill.tcl
ECO_INPUTS  := $(wildcard flow/eco*.tcl)

.PHONY: cts global_route detail_route route finish gds picture check_route

cts: $(PNR_RESULTS)/4_cts.odb
global_route: $(PNR_RESULTS)/5_1_grt.odb
detail_route route: $(PNR_RESULTS)/5_route.odb
finish: $(PNR_RESULTS)/6_final.def
gds: $(PNR_RESULTS)/6_final.gds

# Clock trees and repair behind them
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(CTS_INPUTS) $(LATE_INPUTS)
	$(PNR_FLOW) do-4_1_cts do-4_cts
	@grep -h "Clock tree:" $(PNR_LOGS)/4_1_cts.log

# Global route, repair on its parasitics and antenna diodes
# The router stops with an error where overflow is left, so the stage fails on it.
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(GRT_INPUTS) $(LATE_INPUTS)
	$(PNR_FLOW) do-5_1_grt

# Fill, detailed route and antenna repair
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(DRT_INPUTS) $(LATE_INPUTS)
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory -f tools/route.mk PNR_WORK=$(PNR_WORK) PNR_VARIANT=$(PNR_VARIANT) check_route

# The router's last report must be empty and no antenna violation may stay
check_route:
	@test -f $(PNR_REPORTS)/5_route_drc.rpt || { echo "detail_route: no violation report"; exit 1; }
	@if [ -s $(PNR_REPORTS)/5_route_drc.rpt ]; then \
		echo "detail_route: $$(grep -c 'violation type' $(PNR_REPORTS)/5_route_drc.rpt) router violations"; exit 1; fi
	@test -f $(PNR_REPORTS)/drt_antennas.log || { echo "detail_route: no antenna report"; exit 1; }
	@if [ -s $(PNR_REPORTS)/drt_antennas.log ]; then \
		echo "detail_route: antenna violations left, see $(PNR_REPORTS)/drt_antennas.log"; exit 1; fi
	@echo "detail_route: no router or antenna violation"

# ECO, final netlist, DEF and reports
$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/5_route.odb $(ECO_INPUTS) $(LATE_INPUTS)
	$(PNR_FLOW) do-finish
	@test -s $@ || { echo "finish: no final DEF"; exit 1; }

# Stream out with the SRAM layouts merged
$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds
	@test -s $@ || { echo "gds: no final GDS"; exit 1; }

# Small picture of the routed design
picture: $(PNR_RESULTS)/6_final.def
	ROUTED_DEF=$< PICTURE=runs/layout.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	timeout 600 openroad -exit -no_init flow/route_picture.tcl
