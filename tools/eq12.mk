# Equivalence of release 1.2 with the patched RTL of release 1.1

EQ12_DIR      = $(EQUIVALENCE_DIR)/lp_1_1
EQ12_CELLS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ12_CAL_LIB  = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQ12_SCRIPT   = tools/eqcheck/gate_level.tcl
EQ12_UNIT_JOB = tools/eqcheck/unit_1_1.yaml
EQ12_TOP_JOB  = tools/eqcheck/release_1_1.yaml
EQ12_HELPERS  = rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv

# Units that differ
# The whole design gave the checker's search no answer within 40 minutes, so each unit that
# release 1.2 changes is compared with its release 1.1 version. The top differs only
# by the scan_en and calibration reset connections of these units. The SRAMs are replaced in
# both designs by models of their function, because the gated A_DIN and the skipped reads differ
# at the SRAM pins and agree in what the SRAM stores and shows.
EQ12_UNITS    = lane_rx lane_buffer lane_reader calib_lut transpose stream_out reg_bridge tpp_regs

# Clocks, resets, held inputs and extra files of each unit
# Every unit runs from its reset with scan_en held at 0. A new input of 1.2 is added to the 1.1
# unit unread. The reader's two resets are free, since a lane reset alone must leave pair 1 as
# 1.1 does (it changed it until the reader's pair 1 gate was split). The job takes a clock
# edge and the end of a clear as apart (race: hold): the gates of 1.2 are open during reset, and
# only the removal check of the timing keeps their flops from taking the edge that ends it.
EQ12_CLOCKS_lane_rx       = 'clk'
EQ12_RESET_lane_rx        = rst_n: 0
EQ12_HELD_lane_rx         = scan_en: 0
EQ12_OLD_lane_rx          = GATE_ADD_INPUT=scan_en
EQ12_CLOCKS_lane_buffer   = 'wr_clk', 'rd_clk'
EQ12_RESET_lane_buffer    = wr_rst_n: 0, rd_rst_n: 0
EQ12_HELD_lane_buffer     = scan_en: 0
EQ12_CLOCKS_lane_reader   = 'clk'
EQ12_RESET_lane_reader    = rst_n: 0, core_rst_n: 0
EQ12_HELD_lane_reader     = scan_en: 0
EQ12_OLD_lane_reader      = GATE_ADD_INPUT=scan_en
EQ12_CLOCKS_calib_lut     = 'clk'
EQ12_RESET_calib_lut      = rst_n: 0
EQ12_OLD_calib_lut        = GATE_ADD_INPUT=rst_n
EQ12_FILES_calib_lut      = rtl/cal_ram.sv tools/eqcheck/sram_512x32.sv
EQ12_CLOCKS_transpose     = 'clk'
EQ12_RESET_transpose      = rst_n: 0
EQ12_FILES_transpose      = rtl/tp_ram.sv tools/eqcheck/sram_64x64.sv
EQ12_CLOCKS_stream_out    = 'clk'
EQ12_RESET_stream_out     = rst_n: 0
EQ12_HELD_stream_out      = scan_en: 0
EQ12_OLD_stream_out       = GATE_ADD_INPUT=scan_en
EQ12_CLOCKS_reg_bridge    = 'hclk', 'clk_core'
EQ12_RESET_reg_bridge     = hresetn: 0, rst_core_n: 0
EQ12_HELD_reg_bridge      = scan_en: 0
EQ12_OLD_reg_bridge       = GATE_ADD_INPUT=scan_en
EQ12_CLOCKS_tpp_regs      = 'clk'
EQ12_RESET_tpp_regs       = rst_n: 0
EQ12_HELD_tpp_regs        = scan_en: 0
EQ12_OLD_tpp_regs         = GATE_ADD_INPUT=scan_en

.PHONY: equivalence-lp-1-1 equivalence-lp-1-1-top equivalence-lp-1-1-fault $(addprefix equivalence-lp-1-1-,$(EQ12_UNITS))

# Gate-level copy of an RTL
# $(1) is the netlist, $(2) the top, $(3) the files, $(4) the cell files and $(5) more settings.
define eq12_gate_level
GATE_TOP=$(2) GATE_FILES="$(abspath $(3))" GATE_LIBERTY="$(4)" GATE_OUT=$(1) $(5) \
  TMPDIR=/tmp yosys -q -l $(1).log -c $(EQ12_SCRIPT) > /dev/null
@grep '^gate level:' $(1).log
endef

# Job file of the checker
# $(1) is the work folder, $(2) the template, $(3) the cell files and $(4) more sed expressions.
define eq12_job
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|" -e "s|@THREADS@|$(THREADS)|" \
  $(4) $(2) > $(1)/job.yaml
endef

# Inputs of one unit's job
# $(1) is the unit, $(2) its file of release 1.2 and $(3) the work folder.
define eq12_unit
rm -rf $(3)
mkdir -p $(3)/in
$(call eq12_gate_level,$(3)/in/golden.v,$(1),\
  $(EQ12_HELPERS) $(ECO1_SRC)/rtl/$(1).sv $(EQ12_FILES_$(1)),$(EQ12_CELLS),$(EQ12_OLD_$(1)))
$(call eq12_gate_level,$(3)/in/candidate.v,$(1),\
  $(EQ12_HELPERS) $(2) $(EQ12_FILES_$(1)),$(EQ12_CELLS),$(EQ12_NEW_$(1)) GATE_UNDEFINED=zero)
$(call eq12_job,$(3),$(EQ12_UNIT_JOB),$(EQ12_CELLS),\
  -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(EQ12_CLOCKS_$(1))|" -e "s|@RESET@|$(EQ12_RESET_$(1))|" \
  -e "s|@CONSTANTS@|$(EQ12_HELD_$(1))|")
endef

# RTL of release 1.2 against release 1.1, unit by unit
equivalence-lp-1-1: $(addprefix equivalence-lp-1-1-,$(EQ12_UNITS))
	@echo "equivalence: every unit that release 1.2 changes equals its release 1.1 version"

$(addprefix equivalence-lp-1-1-,$(EQ12_UNITS)): equivalence-lp-1-1-%: $(ECO1_DESIGN)
	@echo "equivalence: $* of release 1.2 against release 1.1"
	$(call eq12_unit,$*,rtl_lp/$*.sv,$(EQ12_DIR)/$*)
	cd $(EQ12_DIR)/$* && eqcheck --config job.yaml

# Whole design
# The calibration SRAMs stay cells, compared at their pins with the enable tied high in both
# designs, and the transpose SRAMs are modelled. Lane resets are held high. This job has ended
# without an answer within its budget.
equivalence-lp-1-1-top: $(ECO1_DESIGN)
	@echo "equivalence: the whole RTL of release 1.2 against release 1.1"
	rm -rf $(EQ12_DIR)/top
	mkdir -p $(EQ12_DIR)/top/in
	$(call eq12_gate_level,$(EQ12_DIR)/top/in/golden.v,tpp,$(ECO1_RTL_FILES) tools/eqcheck/sram_64x64.sv,\
	  $(EQ12_CELLS) $(EQ12_CAL_LIB),GATE_TIE="RM_IHPSG13_1P_512x32_c2_bm_bist A_MEN" GATE_REMOVE_PORT=scan_out)
	$(call eq12_gate_level,$(EQ12_DIR)/top/in/candidate.v,tpp,$(LP_RTL_FILES) tools/eqcheck/sram_64x64.sv,\
	  $(EQ12_CELLS) $(EQ12_CAL_LIB),GATE_TIE="RM_IHPSG13_1P_512x32_c2_bm_bist A_MEN" GATE_REMOVE_PORT=scan_out \
	  GATE_UNDEFINED=zero)
	$(call eq12_job,$(EQ12_DIR)/top,$(EQ12_TOP_JOB),$(EQ12_CELLS) $(EQ12_CAL_LIB),)
	cd $(EQ12_DIR)/top && eqcheck --config job.yaml

# Planted fault
# Bank 0 of the transpose buffer sees the ring word in the write cycles of bank 1, so it stores
# zeros. The unit job must end in exit code 1.
equivalence-lp-1-1-fault: $(ECO1_DESIGN)
	@echo "equivalence: a planted fault in transpose of release 1.2 must be found"
	mkdir -p $(EQ12_DIR)/fault_rtl
	sed -f tools/eqcheck/bank_data_fault.sed rtl_lp/transpose.sv > $(EQ12_DIR)/fault_rtl/transpose.sv
	if cmp -s rtl_lp/transpose.sv $(EQ12_DIR)/fault_rtl/transpose.sv; then \
	  echo "equivalence: the fault did not apply to rtl_lp/transpose.sv"; exit 1; fi
	$(call eq12_unit,transpose,$(EQ12_DIR)/fault_rtl/transpose.sv,$(EQ12_DIR)/fault)
	status=0; cd $(EQ12_DIR)/fault && eqcheck --config job.yaml || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence: the planted fault was not found (exit $$status)"; exit 1; fi; \
	echo "equivalence: the planted fault was found (exit 1)"
