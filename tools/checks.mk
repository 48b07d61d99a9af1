# Simulations of the scan and four-state checks

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# Scan shift through every chain
# $(1) is the netlist, $(2) the chain report and $(3) the work folder. The kit's cell models run
# without their specify blocks, and the shift starts from unknown state.
define scan_shift
mkdir -p $(3)
printf '%s\n' $(CHECK_MODELS) $(1) tests/scan/scan_tb.sv > $(3)/scan_files.f
timeout 1800 poppy sim -f $(3)/scan_files.f --top scan_tb -nospecify +chains=$(2) 2>&1 | tee $(3)/scan_shift.log
endef

# Four-state run of the control outputs after reset
# $(1) is the netlist and $(2) the work folder.
define four_state
mkdir -p $(2)
printf '%s\n' $(CHECK_MODELS) $(1) tests/xcheck/xcheck_tb.sv > $(2)/four_state_files.f
timeout 1800 poppy sim -f $(2)/four_state_files.f --top xcheck_tb -nospecify 2>&1 | tee $(2)/four_state.log
endef
