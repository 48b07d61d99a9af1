# Tool commands of synthesis, equivalence and simulation

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS    = $(if $(filter platform,$(SYNTH_CELLS)),$(FLOW_HOME)/platforms/ihp-sg13g2/lib,$(KIT_REF)/sg13g2_stdcell/lib)
SLOW_LIBS    = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TOOL_INPUTS := tools/tools.mk tools/synth.tcl tools/eqcheck/tpp.yaml tools/eqcheck/remove_output.py \
               tools/placed_netlist.tcl

# Synthesis
# $(1) is the output folder. EB_DEPTH, when set, overrides the RTL's elastic-buffer depth.
# SYNTH_CELLS=platform reads the layout flow's copy of the cells.
define synthesize
gatesyn tools/synth.tcl out=$(1) threads=$(THREADS) $(if $(EB_DEPTH),depth=$(EB_DEPTH)) $(if $(SYNTH_CELLS),cells=$(SYNTH_CELLS)) \
  $(RTL_FILES) 2>&1 | tee $(1).log
endef

# Verilog of the placed database
# $(1) is the database and $(2) the netlist.
define write_placed_netlist
PLACED_ODB=$(1) PLACED_NETLIST=$(2) laypnr -exit -no_init -threads $(THREADS) tools/placed_netlist.tcl
endef

# Equivalence of a netlist with the RTL
# $(1) is the netlist and $(2) the work folder, a real path. The scan outputs come off both
# designs, and the checker refuses inputs in its own folder, so they go one folder below.
define check_equivalence
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top tpp $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES)
python3 tools/eqcheck/remove_output.py tpp scan_out $(1) $(2)/in/net.v
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/tpp.yaml > $(2)/job.yaml
cd $(2) && eqcheck --config job.yaml
endef

# Simulation of the testbench
# $(1) is the work folder and $(2) the test name. The kit's models stand in for the SRAMs
# and the clock gate. The cell models need their primitives and run without their specify
# blocks.
SIM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

define simulate
mkdir -p $(1)
printf '%s\n' $(SIM_MODELS) $(BENCH_FILES) $(RTL_FILES) > $(1)/files.f
poppy sim -f $(1)/files.f --top $(BENCH_TOP) -nospecify --seed $(SEED) +test=$(2) 2>&1 | tee $(1)/$(2).log
tail -n 1 $(1)/$(2).log | grep -qx 'BENCH PASS'
endef
