# Wairoa-TPP tower builder

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := synth

BUILD     := build
THREADS   ?= 4
SEED      ?= 1
TEST      ?= workload
comma     := ,
space     := $(subst ,, )

# Design files, as design.json lists them
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
design_item = $(shell python3 -c 'import json; print(json.load(open("design.json"))$(1))')
RTL_FILES   := $(call design_list,["files"])
BENCH_FILES := $(call design_list,["bench"]["files"])
BENCH_TOP   := $(call design_item,["bench"]["top"])
MACROS      := $(call design_list,["macros"])

include tools/tools.mk

SYNTH_DIR  := $(BUILD)/synth
STAMPS     := $(BUILD)/stamps
SDC_FILES  := $(wildcard constraints/*.sdc)
SIGNOFF    := signoff run -j $(THREADS) signoff/tpp.toml

.PHONY: fill eco1-fill eco1-source eco1-synth eco1-frozen-list eco1-frozen-check bench-eco1 early-eco1 equivalence-eco1 synth place route gds signoff release handoff handoff-figures equivalence equivalence-synth early early-synth floorplan-check bench sim ci FORCE

# Content stamps
# A stamp holds the hashes of a stage's inputs and changes only when one of them does, so a
# stage is redone on a change of content, never of date alone. $(1) names the stage, $(2)
# lists its input files, $(3) its settings and $(4) the targets that make its inputs.
define content_stamp
$(STAMPS)/$(1).sha256: $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) $(TOOL_INPUTS),EB_DEPTH=$(EB_DEPTH)))

# Synthesis
synth: $(SYNTH_DIR)/tpp.v

$(SYNTH_DIR)/tpp.v: $(STAMPS)/synth.sha256
	@echo "synthesis: $(words $(RTL_FILES)) files into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))

# ECO 1 on release 1.0
# The ECO's RTL and bench changes are patches that apply to a copy, so that the released
# sources, and the 1.0 database that make builds from them, stay as they are.
ECO1_DIR       := $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_PATCHES   := $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN    := $(ECO1_DIR)/design.json
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH     := $(ECO1_DIR)/synth/tpp.v

$(eval $(call content_stamp,eco1_source,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) scripts/eco_design.py,))

eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(STAMPS)/eco1_source.sha256
	@echo "ECO 1: $(words $(ECO1_PATCHES)) patches onto a copy in $(ECO1_SRC)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -cf - $(RTL_FILES) $(BENCH_FILES) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py design.json $(ECO1_SRC) > $@

$(eval $(call content_stamp,eco1_synth,$(ECO1_RTL_FILES) $(SDC_FILES) $(TOOL_INPUTS),EB_DEPTH=$(EB_DEPTH),$(ECO1_DESIGN)))

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): private RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH): $(STAMPS)/eco1_synth.sha256
	@echo "synthesis: the patched RTL of ECO 1 into $(@D)"
	@mkdir -p $(@D)
	$(call synthesize,$(@D))

# ECO 1 layout
# The patch goes onto the routed database of release 1.0 as a flow variant of its own.
include tools/eco1.mk

# Removed cells of ECO 1 in the frozen table of its sign-off configuration
# eco1-frozen-list writes them from the start and final DEF, and eco1-frozen-check fails when the
# committed list differs from the layout.
FROZEN_EXCEPT = python3 scripts/frozen_except.py --start $(PLACE_DIR)/6_final.def \
                --final $(ECO1_RESULTS)/6_final.def --config signoff/tpp_eco1.toml

eco1-frozen-list: eco1-layout
	$(FROZEN_EXCEPT)

eco1-frozen-check: eco1-layout
	$(FROZEN_EXCEPT) --check

# Rerouted nets of ECO 1, counted as sign-off's goal counts them, with the nets that kept their pins
# and were rewired listed in the layout's work folder
.PHONY: eco1-net-changes
eco1-net-changes: eco1-layout
	python3 scripts/net_changes.py $(PLACE_DIR)/6_final.def $(ECO1_RESULTS)/6_final.def \
	  --list $(ECO1_WORK)/rewired_nets.txt

# Checks of ECO 1 ahead of its layout
SIGNOFF_ECO1 := signoff run -j $(THREADS) signoff/tpp_eco1.toml

bench-eco1: $(ECO1_DESIGN)
	$(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench_eco1

early-eco1: $(ECO1_SYNTH)
	$(SIGNOFF_ECO1) --early $(ECO1_SYNTH) --out $(BUILD)/early/eco1

equivalence-eco1: private RTL_FILES := $(ECO1_RTL_FILES)
equivalence-eco1: private SYNTH_DIR := $(ECO1_DIR)/synth
equivalence-eco1: $(ECO1_SYNTH)
	@echo "equivalence: $(ECO1_SYNTH) against the patched RTL"
	$(call check_equivalence,$(abspath $(ECO1_SYNTH)),$(EQUIVALENCE_DIR)/eco1_synth)

# Placement through the layout flow
# The flow has its own make file and runs as a make of its own, so that its targets stay apart.
LAYOUT        := $(MAKE) --no-print-directory -f tools/pnr.mk PNR_THREADS=$(THREADS)
PLACE_DIR     := $(BUILD)/pnr/results/ihp-sg13g2/tpp/base
PLACED_ODB    := $(PLACE_DIR)/3_place.odb
PLACED_DEF    := $(PLACE_DIR)/3_place.def
PLACED_NETLIST := $(BUILD)/placed/tpp.v
PLACE_INPUTS  := tools/pnr.mk $(wildcard flow/*.tcl flow/*.mk) scripts/check_floorplan.tcl

$(eval $(call content_stamp,place,$(SYNTH_DIR)/tpp.v $(SDC_FILES) $(PLACE_INPUTS),,$(SYNTH_DIR)/tpp.v))

place: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(STAMPS)/place.sha256
	@echo "placement: $(SYNTH_DIR)/tpp.v through the layout flow"
	$(LAYOUT) place
	@test -s $(PLACED_DEF) || { echo "placement: no placed DEF at $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(@D)
	$(call write_placed_netlist,$(PLACED_ODB),$@)

floorplan-check: place
	$(LAYOUT) check_floorplan

# Clock trees, routing and stream-out
# The later stages have their own make file, which redoes a stage when its inputs change.
LAYOUT_LATE  := $(MAKE) --no-print-directory -f tools/route.mk PNR_THREADS=$(THREADS)
ROUTE_INPUTS := tools/route.mk $(wildcard flow/*.tcl flow/*.mk)

$(eval $(call content_stamp,route,$(PLACED_DEF) $(ROUTE_INPUTS),,$(PLACED_NETLIST)))

ROUTED_ODB := $(PLACE_DIR)/5_route.odb
FINAL_GDS  := $(PLACE_DIR)/6_final.gds

route: $(ROUTED_ODB)

# Remove the results after placement first, since the flow goes by their dates alone.
$(ROUTED_ODB): $(STAMPS)/route.sha256
	@echo "routing: the placed design through clock trees, repair and routing"
	rm -f $(PLACE_DIR)/4_* $(PLACE_DIR)/5_* $(PLACE_DIR)/6_*
	$(LAYOUT_LATE) route

gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_ODB)
	$(LAYOUT_LATE) gds

# Metal and Activ fill of each level's streamed layout
# The fill goes into the GDS alone, as shapes in the top cell, so the routed databases stay as
# they are. The chip's fill cannot reach inside the block, whose abstract obstructs every layer
# that it uses, so the block meets the kit's density rules by itself.
PYTHON_EXE  ?= /opt/eda/bin/python
FILLED_GDS  := $(PLACE_DIR)/6_filled.gds
ECO1_FILLED := $(ECO1_RESULTS)/6_filled.gds

$(eval $(call content_stamp,fill,$(PLACE_DIR)/6_final.gds flow/metal_fill.py,MACROS=$(MACROS),$(FINAL_GDS)))
$(eval $(call content_stamp,eco1_fill,$(ECO1_RESULTS)/6_final.gds flow/metal_fill.py,MACROS=$(MACROS),eco1-layout))

fill: $(FILLED_GDS)
eco1-fill: $(ECO1_FILLED)

$(FILLED_GDS): $(STAMPS)/fill.sha256
	$(PYTHON_EXE) flow/metal_fill.py $(PLACE_DIR)/6_final.gds $(@D)/6_filled.partial.gds $(MACROS)
	mv $(@D)/6_filled.partial.gds $@

$(ECO1_FILLED): $(STAMPS)/eco1_fill.sha256
	$(PYTHON_EXE) flow/metal_fill.py $(ECO1_RESULTS)/6_final.gds $(@D)/6_filled.partial.gds $(MACROS)
	mv $(@D)/6_filled.partial.gds $@

# Release 1.2 on a layout of its own
# The level tpp_lp takes each unit that differs from 1.0 from rtl_lp/, as a whole file with ECO 1
# folded in, and every other unit from rtl/. Its bench is that of ECO 1, from the patched copy.
# Synthesis reads the cells that the layout flow and sign-off read.
LP_DIR          := $(BUILD)/lp
LP_UNITS        := $(wildcard rtl_lp/*.sv)
LP_DESIGN       := $(LP_DIR)/design.json
LP_RTL_FILES    := $(foreach file,$(RTL_FILES),$(or $(filter rtl_lp/$(notdir $(file)),$(LP_UNITS)),$(file)))
LP_SYNTH        := $(LP_DIR)/synth/tpp.v
LP_RESULTS      := $(BUILD)/pnr/results/ihp-sg13g2/tpp/lp
LP_PLACED       := $(BUILD)/placed/tpp_lp.v
LP_LAYOUT       := $(LAYOUT) PNR_VARIANT=lp PNR_NETLIST=$(LP_SYNTH)
LP_LAYOUT_LATE  := $(LAYOUT_LATE) PNR_VARIANT=lp PNR_NETLIST=$(LP_SYNTH)
LP_FILLED       := $(LP_RESULTS)/6_filled.gds
SIGNOFF_LP      := signoff run -j $(THREADS) signoff/tpp_lp.toml

.PHONY: lp-source lp-synth lp-place lp-route lp-layout lp-fill bench-lp early-lp equivalence-lp \
        equivalence-lp-release

# Tests of release 1.2's rules for lane resets and full buffers
# Sign-off takes twelve runs at most, and the bench has twelve, so each of these tests follows a short run in
# its simulation, after every reset. Releases 1.0 and 1.1 keep the lane reset and the seek that these tests
# fail, so only this level lists them.
LP_FOLLOW := reset_host:lane_held streams:lane_dropped window:full_buffers

$(eval $(call content_stamp,lp_source,design.json $(LP_UNITS) scripts/level_design.py,LP_FOLLOW=$(LP_FOLLOW),$(ECO1_DESIGN)))

lp-source: $(LP_DESIGN)

$(LP_DESIGN): $(STAMPS)/lp_source.sha256
	@echo "release 1.2: $(words $(LP_UNITS)) units from rtl_lp, the bench from $(ECO1_SRC)"
	@mkdir -p $(@D)
	python3 scripts/level_design.py design.json --units rtl_lp --bench $(ECO1_SRC) \
	  $(addprefix --follow ,$(LP_FOLLOW)) > $@.partial
	mv $@.partial $@

# One bench test on the sources of release 1.2, without sign-off
.PHONY: sim-lp
sim-lp: private RTL_FILES := $(LP_RTL_FILES)
sim-lp: private BENCH_FILES := $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))
sim-lp: $(LP_DESIGN)
	$(call simulate,$(BUILD)/sim-lp,$(TEST))

$(eval $(call content_stamp,lp_synth,$(LP_RTL_FILES) $(SDC_FILES) $(TOOL_INPUTS),EB_DEPTH=$(EB_DEPTH) SYNTH_CELLS=platform))

lp-synth: $(LP_SYNTH)

$(LP_SYNTH): private RTL_FILES := $(LP_RTL_FILES)
$(LP_SYNTH): private SYNTH_CELLS := platform
$(LP_SYNTH): $(STAMPS)/lp_synth.sha256
	@echo "synthesis: the RTL of release 1.2 into $(@D)"
	@mkdir -p $(@D)
	$(call synthesize,$(@D))

# Equivalence of release 1.2's netlist with its RTL, and with the patched RTL of release 1.1
equivalence-lp: private RTL_FILES := $(LP_RTL_FILES)
equivalence-lp: private SYNTH_DIR := $(LP_DIR)/synth
equivalence-lp: private SYNTH_CELLS := platform
equivalence-lp: $(LP_SYNTH)
	@echo "equivalence: $(LP_SYNTH) against the RTL of release 1.2"
	$(call check_equivalence,$(abspath $(LP_SYNTH)),$(EQUIVALENCE_DIR)/lp_synth)

equivalence-lp-release: private RTL_FILES := $(ECO1_RTL_FILES)
equivalence-lp-release: private SYNTH_DIR := $(LP_DIR)/synth
equivalence-lp-release: private SYNTH_CELLS := platform
equivalence-lp-release: $(LP_SYNTH) $(ECO1_DESIGN)
	@echo "equivalence: $(LP_SYNTH) against the patched RTL of release 1.1"
	$(call check_equivalence,$(abspath $(LP_SYNTH)),$(EQUIVALENCE_DIR)/lp_release)

# Layout of release 1.2
# The same floorplan, pin and macro scripts as release 1.0 give it the outline, pins, pin order
# and SRAM places of 1.0.
$(eval $(call content_stamp,lp_place,$(LP_SYNTH) $(SDC_FILES) $(PLACE_INPUTS),,$(LP_SYNTH)))

lp-place: $(LP_PLACED)

.PHONY: lp-floorplan-check
lp-floorplan-check: lp-place
	$(LP_LAYOUT) check_floorplan

$(LP_PLACED): $(STAMPS)/lp_place.sha256
	@echo "placement: $(LP_SYNTH) through the layout flow"
	$(LP_LAYOUT) place
	@test -s $(LP_RESULTS)/3_place.def || { echo "placement: no placed DEF at $(LP_RESULTS)/3_place.def"; exit 1; }
	@mkdir -p $(@D)
	$(call write_placed_netlist,$(LP_RESULTS)/3_place.odb,$@)

$(eval $(call content_stamp,lp_route,$(LP_RESULTS)/3_place.def $(ROUTE_INPUTS),,$(LP_PLACED)))

lp-route: $(LP_RESULTS)/5_route.odb

$(LP_RESULTS)/5_route.odb: $(STAMPS)/lp_route.sha256
	@echo "routing: release 1.2 through clock trees, repair and routing"
	rm -f $(LP_RESULTS)/4_* $(LP_RESULTS)/5_* $(LP_RESULTS)/6_*
	$(LP_LAYOUT_LATE) route

lp-layout: $(LP_RESULTS)/6_final.gds

$(LP_RESULTS)/6_final.gds: $(LP_RESULTS)/5_route.odb
	$(LP_LAYOUT_LATE) gds

$(eval $(call content_stamp,lp_fill,$(LP_RESULTS)/6_final.gds flow/metal_fill.py,MACROS=$(MACROS),lp-layout))

lp-fill: $(LP_FILLED)

$(LP_FILLED): $(STAMPS)/lp_fill.sha256
	$(PYTHON_EXE) flow/metal_fill.py $(LP_RESULTS)/6_final.gds $(@D)/6_filled.partial.gds $(MACROS)
	mv $(@D)/6_filled.partial.gds $@

# Pictures of release 1.2
# The gating picture reads the final placement, where every clock gate stands at its flops.
.PHONY: lp-pictures
lp-pictures: lp-layout
	$(PYTHON_EXE) scripts/gating_picture.py --def $(LP_RESULTS)/6_final.def --out runs/tpp_lp_gating.png \
	  --title "tpp_lp, final placement from 6_final.def, drawn by scripts/gating_picture.py"
	ROUTED_DEF=$(LP_RESULTS)/6_final.def PICTURE=runs/tpp_lp_layout.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -exit -no_init -threads 2 flow/route_picture.tcl

# Checks of release 1.2 ahead of its layout
bench-lp: $(LP_DESIGN)
	$(SIGNOFF_LP) --only lock,design,bench --out $(BUILD)/signoff/bench_lp

early-lp: $(LP_SYNTH) $(LP_DESIGN)
	$(SIGNOFF_LP) --early $(LP_SYNTH) --out $(BUILD)/early/lp

# Clock and data gating test of release 1.2
include tools/gating.mk

# Equivalence of release 1.2 with the patched RTL of release 1.1
include tools/eq12.mk

# Tests of the surviving mutants of sign-off's mutant check
# survivor-tests runs each bench on every level, where it must pass. survivor-mutants runs each
# patch of tests/survivors/mutants on a copy of its level, where the bench must fail, and fails on
# a mutant that survives or a run that did not finish.
include tools/survivors.mk

.PHONY: survivor-tests survivor-mutants

survivor-tests: $(SURVIVOR_TEST_RUNS)
	@$(SURVIVOR_VERDICT) table --kind design --target $@ --out $(SURVIVOR_DIR)/tests/summary.txt $(SURVIVOR_TEST_RESULTS)

survivor-mutants: $(SURVIVOR_MUTANT_RUNS)
	@$(SURVIVOR_VERDICT) table --kind mutant --target $@ --out $(SURVIVOR_DIR)/mutants/summary.txt $(SURVIVOR_MUTANT_RESULTS)

# Core reset on the host side
# host-reset-test runs the unit bench of the AHB slave, the register bridge and the host side's
# copy of the core reset on the sources of release 1.2, and fails when the bench fails.
include tools/host_reset.mk

.PHONY: host-reset-test

host-reset-test:
	@$(call host_reset_simulate)

# Lane reset of lane 0
# lane-reset-test runs the unit bench of lane 0's reset synchronizers, receiver, buffer, reader,
# calibration lookups and adders on the sources of release 1.2, and fails when the bench fails.
# lane-reset-fault runs it on a copy of rtl_lp with a planted fault, and fails unless the bench
# fails there.
include tools/lane_reset.mk

.PHONY: lane-reset-test lane-reset-fault

lane-reset-test:
	@$(call lane_reset_run)

lane-reset-fault:
	@$(call lane_reset_fault_run)

# Slack cost of the fill on each level's worst paths
# Sign-off extracts the database, which holds no fill. The target has no prerequisites, so that it
# can read a finished build: make BUILD=... FILL_TIMING_DIR=... fill-timing
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_TIMING      = $(PYTHON_EXE) scripts/fill_timing.py --threads $(THREADS)

.PHONY: fill-timing
fill-timing:
	@mkdir -p $(FILL_TIMING_DIR)
	$(FILL_TIMING) --level tpp_lp --def $(LP_RESULTS)/6_final.def --gds $(LP_FILLED) \
	  --signoff $(BUILD)/signoff/tpp_lp --out $(FILL_TIMING_DIR)/tpp_lp 2>&1 | tee $(FILL_TIMING_DIR)/tpp_lp.log

# Fill timing of release 1.2 ahead of its whole sign-off
# A sign-off run of the parasitics and slack alone gives the extraction and timing that the bound
# repeats with the fill.
.PHONY: fill-timing-lp
fill-timing-lp: $(LP_DESIGN)
	@mkdir -p $(FILL_TIMING_DIR) $(BUILD)/signoff
	$(SIGNOFF_LP) --only parasitics,slack --out $(BUILD)/signoff/timing_lp > $(BUILD)/signoff/timing_lp.log 2>&1 \
	  || { tail -n 20 $(BUILD)/signoff/timing_lp.log; exit 1; }
	$(FILL_TIMING) --level tpp_lp --def $(LP_RESULTS)/6_final.def --gds $(LP_FILLED) \
	  --signoff $(BUILD)/signoff/timing_lp --out $(FILL_TIMING_DIR)/tpp_lp 2>&1 | tee $(FILL_TIMING_DIR)/tpp_lp.log

# Power of release 1.2 by group, unit, clock domain, register class, net and SRAM
# Both read a finished sign-off run of tpp_lp: the report writes the tables that
# runs/power_tables.rst holds, and the estimate gives the saving of each activity change in
# runs/power_measures.txt.
POWER_RUN ?= $(BUILD)/signoff/tpp_lp
POWER_DIR ?= $(BUILD)/power

.PHONY: power-report power-estimate
power-report:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_report.py --signoff $(POWER_RUN) --netlist $(LP_RESULTS)/6_final.v \
	  --limits signoff/tpp_lp.limits.toml --rst $(POWER_DIR)/power_tables.rst --out $(POWER_DIR)/tsv 2>&1 | tee $(POWER_DIR)/report.log

power-estimate:
	@mkdir -p $(POWER_DIR)
	POWER_RUN=$(POWER_RUN) MEASURES=runs/power_measures.txt timeout 1800 openroad -no_splash -no_init -threads 1 -exit \
	  scripts/power_estimate.tcl 2>&1 | grep -v 'STA-1212' | tee $(POWER_DIR)/estimate.log

# Fill timing of tpp with no tile in its second extraction, which must fail at the capacitance check
FILL_FAULT_DIR ?= $(BUILD)/fill_timing_fault

.PHONY: fill-timing-fault
fill-timing-fault:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/faults/fill_timing_no_tiles.sh $(FILL_FAULT_DIR) --threads $(THREADS) \
	  --level tpp --def $(PLACE_DIR)/6_final.def --gds $(FILLED_GDS) --signoff $(BUILD)/signoff/tpp

# Project sign-off scripts
# The reports read the final layout of tpp_lp with the parasitics that its sign-off run extracted
# for each corner, and the simulations read its netlist. Each variable can be set on the command line,
# which the bad-input cases use.
include tools/checks.mk

CHECK_DIR       ?= $(BUILD)/checks/lp
CHECK_DEF       ?= $(LP_RESULTS)/6_final.def
CHECK_SPEF_SLOW ?= $(BUILD)/signoff/tpp_lp/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_FAST ?= $(BUILD)/signoff/tpp_lp/parasitics/fast_1p32V_m40C.spef
CHECK_NETLIST   ?= $(LP_RESULTS)/6_final.v
CHECK_CHAINS    ?= $(LP_RESULTS)/scan_chains.txt
CHECK_START_DEF ?= $(LP_RESULTS)/3_2_place_start.def
CHECK_SETTINGS  ?= flow/config.mk
CHECK_SYNTH     ?= $(LP_SYNTH)
CHECK_GDS       ?= $(LP_FILLED)
CHECK_LEF       ?= $(BUILD)/handoff/tpp.lef
CELL_LEFS       := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
CHECK_TIMER      = LAYOUT_DEF=$(CHECK_DEF) MODE_SDC=constraints/tpp_func.sdc \
                   timeout 1800 openroad -exit -no_init -threads $(THREADS)

.PHONY: checks check-gray-slow check-gray-fast check-clocks-slow check-clocks-fast check-adder-slow \
        check-adder-fast check-targets check-cells check-scan-chains check-scan-shift check-four-state \
        check-cases check-topmetal2 check-topmetal2-abstract

checks: check-gray-slow check-gray-fast check-clocks-slow check-clocks-fast check-adder-slow \
        check-adder-fast check-targets check-cells check-scan-chains check-scan-shift check-four-state \
        check-topmetal2

# Liberty of each corner, as sign-off times with it
# The standard cells come from the platform's copy of the library (revision 0.1.3), which the
# layout flow and the sign-off timing read. The kit's copy is a later revision, so a report that
# read it would differ from sign-off. Sign-off reads the platform's 64x64 SRAM view through a copy
# that corrects its max_capacitance, and that copy equals the kit's view byte for byte.
CHECK_CELL_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM_LIB  := $(KIT_REF)/sg13g2_sram/lib
check_liberty    = $(CHECK_CELL_LIB)/sg13g2_stdcell_$(1).lib $(foreach macro,$(MACROS),$(CHECK_SRAM_LIB)/$(macro)_$(2).lib)
CHECK_LIBS_SLOW := $(call check_liberty,slow_1p08V_125C,slow_1p08V_125C)
CHECK_LIBS_FAST := $(call check_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

# Floors of the tower adder and transpose input report
# They are the figures of release 1.0 on its sign-off parasitics: the worst setup slack into the
# tower registers at slow and the worst hold slack at the transpose SRAMs' A_DIN pins at fast.
PATH_FLOORS ?= setup 1.3424 hold 0.0520


check-gray-slow check-gray-fast check-clocks-slow check-clocks-fast check-adder-slow check-adder-fast:
	@mkdir -p $(CHECK_DIR)
	CORNER=$(lastword $(subst -, ,$@)) \
	CORNER_LIBERTY="$(if $(filter %-slow,$@),$(CHECK_LIBS_SLOW),$(CHECK_LIBS_FAST))" \
	LAYOUT_SPEF=$(if $(filter %-slow,$@),$(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST)) PATH_FLOORS="$(PATH_FLOORS)" \
	$(CHECK_TIMER) scripts/$(if $(filter check-gray-%,$@),gray,$(if $(filter check-clocks-%,$@),clock,adder))_report.tcl \
	  2>&1 | tee $(CHECK_DIR)/$@.log

check-targets:
	@mkdir -p $(CHECK_DIR)
	START_DEF=$(CHECK_START_DEF) FINAL_DEF=$(CHECK_DEF) FLOW_CONFIG=$(CHECK_SETTINGS) FLOW_DIR=flow \
	timeout 600 openroad -exit -no_init scripts/targets.tcl 2>&1 | tee $(CHECK_DIR)/$@.log

check-cells:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/cell_kinds.py --def $(CHECK_DEF) --start-def $(CHECK_START_DEF) --netlist $(CHECK_SYNTH) \
	  --settings $(CHECK_SETTINGS) --lef $(CELL_LEFS) 2>&1 | tee $(CHECK_DIR)/$@.log

check-scan-chains:
	@mkdir -p $(CHECK_DIR)
	python3 tests/scan/trace_chains.py $(CHECK_NETLIST) $(CHECK_CHAINS) 2>&1 | tee $(CHECK_DIR)/$@.log

check-scan-shift:
	$(call scan_shift,$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECK_DIR))

check-four-state:
	$(call four_state,$(CHECK_NETLIST),$(CHECK_DIR))

check-topmetal2 check-topmetal2-abstract:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/topmetal2_check.py $(if $(filter %-abstract,$@),--lef $(CHECK_LEF),--gds $(CHECK_GDS) \
	  --macros $(MACROS)) --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map 2>&1 | tee $(CHECK_DIR)/$@.log

check-cases:
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_SLOW) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_CHAINS=$(CHECK_CHAINS) \
	PLACED_DEF=$(PLACED_DEF) bash tests/cases/run_cases.sh $(CHECK_DIR)/cases

# Equivalence with the RTL
EQUIVALENCE_DIR := $(abspath $(shell realpath -m $(BUILD)))/equivalence

equivalence-synth: $(SYNTH_DIR)/tpp.v
	@echo "equivalence: $(SYNTH_DIR)/tpp.v against the RTL"
	$(call check_equivalence,$(abspath $(SYNTH_DIR)/tpp.v),$(EQUIVALENCE_DIR)/synth)

equivalence: place
	@echo "equivalence: $(PLACED_NETLIST) against the RTL"
	$(call check_equivalence,$(abspath $(PLACED_NETLIST)),$(EQUIVALENCE_DIR)/placed)

# Early sign-off of the constraints and taps
early-synth: $(SYNTH_DIR)/tpp.v
	$(SIGNOFF) --early $(SYNTH_DIR)/tpp.v --out $(BUILD)/early/synth

early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/early/placed

# Sign-off of release 1.2
# One run builds the layout of release 1.2, signs it off, runs the project's own scripts on it with
# the parasitics that its sign-off run extracted, and builds and reads back the hand-off views from
# its database. Each part after the layout runs also when another has failed, and the last line
# names the parts that failed. SIGNOFF_FLAGS can add --record. Releases 1.0 and 1.1 are withdrawn
# (README), so neither their layouts nor their sign-off runs are part of it.
SIGNOFF_FLAGS  ?=
SIGNOFF_RUNS   ?= tpp_lp
LEVEL_THREADS  ?= $(THREADS)
SIGNOFF_AT_ONCE ?= 2
LP_CHECKS       = CHECK_DIR=$(BUILD)/checks/lp CHECK_DEF=$(LP_RESULTS)/6_final.def \
                  CHECK_SPEF_SLOW=$(BUILD)/signoff/tpp_lp/parasitics/slow_1p08V_125C.spef \
                  CHECK_SPEF_FAST=$(BUILD)/signoff/tpp_lp/parasitics/fast_1p32V_m40C.spef \
                  CHECK_NETLIST=$(LP_RESULTS)/6_final.v CHECK_CHAINS=$(LP_RESULTS)/scan_chains.txt \
                  CHECK_START_DEF=$(LP_RESULTS)/3_2_place_start.def CHECK_SYNTH=$(LP_SYNTH) CHECK_GDS=$(LP_FILLED)

signoff:
	@failed=""; \
	run_part() { \
	  local name=$$1 start=$$(date +%s); shift; \
	  echo "signoff: $$name: $$*"; \
	  if "$$@"; then echo "signoff: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "signoff: $$name FAILED in $$(( $$(date +%s) - start )) s"; failed="$$failed $$name"; fi; \
	}; \
	run_part lp-layout $(MAKE) --no-print-directory lp-source lp-layout THREADS=$(THREADS); \
	run_part fill $(MAKE) --no-print-directory lp-fill; \
	run_part fill-timing-lp $(MAKE) --no-print-directory fill-timing-lp THREADS=$(THREADS); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed, so nothing else ran"; exit 1; fi; \
	if ! bash scripts/signoff_levels.sh $(BUILD) $(LEVEL_THREADS) $(SIGNOFF_AT_ONCE) "$(SIGNOFF_FLAGS)" $(SIGNOFF_RUNS); then \
	  failed="$$failed sign-off-runs"; fi; \
	run_part scripts-lp $(MAKE) --no-print-directory -k checks THREADS=$(THREADS) $(LP_CHECKS); \
	run_part hand-off $(MAKE) --no-print-directory handoff THREADS=$(THREADS); \
	run_part abstract-topmetal2 $(MAKE) --no-print-directory check-topmetal2-abstract; \
	run_part figures $(MAKE) --no-print-directory handoff-figures; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Release bars of release 1.2
# The release run follows the sign-off of tpp_lp on the same build. The release bars compare the
# run's figures with the committed runs/signoff.csv, so a run that records new rows at the same
# time fails them. Record first, commit the rows, then release.
release:
	@if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	  echo "release: --record rewrites runs/signoff.csv while the release bars read it; run make signoff SIGNOFF_FLAGS=--record, commit runs/signoff.csv, then make release"; \
	  exit 2; fi
	$(MAKE) --no-print-directory signoff SIGNOFF_RUNS="tpp_lp release" SIGNOFF_FLAGS=

# Views for chip integration
# They come from the routed database of release 1.2 as it stands; make signoff builds them after
# the layout. HANDOFF_ROUTED=$(ECO1_RESULTS) gives the 1.1 views, and $(PLACE_DIR) the 1.0 ones.
HANDOFF_ROUTED ?= $(LP_RESULTS)
HANDOFF_RUN    ?= $(BUILD)/signoff/tpp_lp

handoff:
	$(MAKE) --no-print-directory -f tools/handoff.mk HANDOFF_DIR=$(BUILD)/handoff HANDOFF_THREADS=$(THREADS) \
	  MACROS="$(MACROS)" ROUTED_DIR=$(HANDOFF_ROUTED)

# Figures of the views and of the sign-off run, for the integration notes
handoff-figures:
	python3 scripts/handoff_figures.py --handoff $(BUILD)/handoff --report $(HANDOFF_RUN)/report.json \
	  2>&1 | tee $(BUILD)/handoff/figures.txt

# Testbench
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

sim:
	$(call simulate,$(BUILD)/sim,$(TEST))

# Continuous integration
# Every step runs, also after a failure, and the closing line counts them.
CI_STEPS := bench-lp lp-synth equivalence-lp early-lp lp-place lp-floorplan-check gating-test gating-fault \
            survivor-tests survivor-mutants host-reset-test lane-reset-test lane-reset-fault

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
