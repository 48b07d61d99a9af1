# Hand-off views with laypnr and the timer

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
MACROS          ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ROUTED_DIR      ?= build/pnr/results/ihp-sg13g2/tpp/base

ROUTED_ODB := $(ROUTED_DIR)/6_final.odb
ROUTED_DEF := $(ROUTED_DIR)/6_final.def
ROUTED_GDS := $(ROUTED_DIR)/6_filled.gds
LOG_DIR    := $(HANDOFF_DIR)/logs

PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
SRAM_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Liberty by corner, standard cells first
corner_liberty = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
slow_LIBERTY := $(call corner_liberty,slow_1p08V_125C,slow_1p08V_125C)
typ_LIBERTY  := $(call corner_liberty,typ_1p20V_25C,typ_1p20V_25C)
fast_LIBERTY := $(call corner_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

LAYPNR := timeout 1800 laypnr -exit -no_init -threads $(HANDOFF_THREADS)
TIMER  := timeout 1800 sta -no_init -exit -threads $(HANDOFF_THREADS)

# Timing model of mode $(1) at corner $(2), named tpp_$(3)
timing_model = \
	  ROUTED_ODB=$(ROUTED_ODB) CORNER=$(2) CORNER_LIBERTY="$($(2)_LIBERTY)" \
	  CORNER_SPEF=$(HANDOFF_DIR)/tpp_$(2).spef MODEL_SDC=$(LOG_DIR)/tpp_$(1)_model.sdc \
	  HANDOFF_LIB=$(HANDOFF_DIR)/tpp_$(3).lib \
	    $(LAYPNR) scripts/handoff_model.tcl 2>&1 | tee $(LOG_DIR)/model_$(3).log;

.PHONY: handoff handoff_inputs
.DEFAULT_GOAL := handoff

# Check the routed inputs
# A DEF or GDS older than the database comes from an earlier run, and the views would mix two
# layouts, so the step stops there.
handoff_inputs:
	@for file in $(ROUTED_ODB) $(ROUTED_DEF) $(ROUTED_GDS) $(TECH_LEF) $(RCX_RULES) $(SRAM_LEFS) \
	  $(slow_LIBERTY) $(typ_LIBERTY) $(fast_LIBERTY) constraints/tpp_func.sdc constraints/tpp_shift.sdc; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty; the views need a finished make gds"; exit 1; }; \
	done
	@for file in $(ROUTED_DEF) $(ROUTED_GDS); do \
	  if [ $(ROUTED_ODB) -nt $$file ]; then echo "handoff: $$file is older than $(ROUTED_ODB)"; exit 1; fi; \
	done

# Build and read back every view
# Each timing model is written in a laypnr session with its corner alone: the functional mode
# at every corner and the shift mode at the slow and fast ones. The timer that reads the views
# back is OpenSTA, which has no part in writing them.
handoff: handoff_inputs
	@start=$$(date +%s); \
	rm -rf $(HANDOFF_DIR); mkdir -p $(LOG_DIR); \
	echo "handoff: views of $(ROUTED_ODB) into $(HANDOFF_DIR)"; \
	cp $(ROUTED_GDS) $(HANDOFF_DIR)/tpp.gds; \
	cmp -s $(ROUTED_GDS) $(HANDOFF_DIR)/tpp.gds; \
	echo "handoff: $(HANDOFF_DIR)/tpp.gds, $$(stat -c %s $(HANDOFF_DIR)/tpp.gds) bytes"; \
	ROUTED_ODB=$(ROUTED_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/tpp.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/tpp.v \
	  $(LAYPNR) scripts/handoff_layout.tcl 2>&1 | tee $(LOG_DIR)/layout.log; \
	ROUTED_DEF=$(ROUTED_DEF) HANDOFF_PINS=$(HANDOFF_DIR)/tpp_pins.csv \
	  tclsh scripts/handoff_pins.tcl 2>&1 | tee $(LOG_DIR)/pins.log; \
	ROUTED_ODB=$(ROUTED_ODB) TECH_LEF=$(TECH_LEF) RCX_RULES=$(RCX_RULES) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) scripts/handoff_extract.tcl 2>&1 | tee $(LOG_DIR)/extract.log; \
	for mode in func shift; do \
	  ROUTED_ODB=$(ROUTED_ODB) MODE=$$mode MODE_SDC=constraints/tpp_$$mode.sdc \
	  SLOW_LIBERTY="$(slow_LIBERTY)" FAST_LIBERTY="$(fast_LIBERTY)" \
	  SLOW_SPEF=$(HANDOFF_DIR)/tpp_slow.spef FAST_SPEF=$(HANDOFF_DIR)/tpp_fast.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/tpp_$$mode.sdc MODEL_SDC=$(LOG_DIR)/tpp_$${mode}_model.sdc \
	  SLACK_RECORD=$(LOG_DIR)/slack_$$mode.txt \
	    $(LAYPNR) scripts/handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/sdc_$$mode.log; \
	done; \
	$(foreach corner,slow typ fast,$(call timing_model,func,$(corner),$(corner))) \
	$(foreach corner,slow fast,$(call timing_model,shift,$(corner),shift_$(corner))) \
	for mode in func shift; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) MODE=$$mode ROUTED_DEF=$(ROUTED_DEF) SRAM_LEFS="$(SRAM_LEFS)" \
	  SLOW_LIBERTY="$(slow_LIBERTY)" SLACK_RECORD=$(LOG_DIR)/slack_$$mode.txt \
	    $(TIMER) scripts/handoff_check.tcl 2>&1 | tee $(LOG_DIR)/check_$$mode.log; \
	done; \
	echo "handoff: every view written and read back in $$(( $$(date +%s) - start )) s"
