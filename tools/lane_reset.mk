# Simulator run of the lane reset bench

# The bench reads the whole source list of release 1.2, with itself as the only top, on one
# simulator thread. LANE_RESET_BENCH can name another copy of the bench, LANE_RESET_SOURCES
# another source list and LANE_RESET_NAME the run, so that a bad input runs beside the good one.
LANE_RESET_DIR     ?= $(BUILD)/lane_reset
LANE_RESET_TIMEOUT ?= 300
LANE_RESET_BENCH   ?= tests/lane_reset/lane_reset_tb.sv
LANE_RESET_SOURCES ?= $(LP_RTL_FILES)
LANE_RESET_NAME    ?= lane_reset
LANE_RESET_FAULT   := tests/faults/lane_reset_frame_good_kept.patch
LANE_RESET_VERDICT := python3 tests/survivors/verdict.py

# One run and its verdict
# $(1) is the run's folder, $(2) its name, $(3) the source list, $(4) design or mutant and $(5)
# the target. The progress lines of the bench and every error go to the terminal, the whole log
# to run.log. A design run fails unless the bench printed its pass line and the simulator ended
# with status 0. A mutant run passes only when the bench printed its fail line.
define lane_reset_simulate
printf '%s\n' $(SIM_MODELS) $(3) $(LANE_RESET_BENCH) > $(1)/files.f
echo "lane reset: $(LANE_RESET_BENCH) on $(2), log $(1)/run.log"
start=$$(date +%s.%N); \
{ status=0; timeout $(LANE_RESET_TIMEOUT) poppy sim -f $(1)/files.f --top lane_reset_tb -nospecify \
    --seed $(SEED) --threads 1 --build-threads 1 || status=$$?; echo $$status > $(1)/status; } 2>&1 \
  | tee $(1)/run.log | { grep --line-buffered -E '^lane_reset_tb: |^ERROR: |: error: ' || true; }; \
$(LANE_RESET_VERDICT) judge --kind $(4) --name $(2) --level tpp_lp --bench lane_reset_tb \
  --log $(1)/run.log --status $$(cat $(1)/status) \
  --seconds $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }') \
  --result $(1)/result
$(LANE_RESET_VERDICT) table --kind $(4) --target $(5) --out $(1)/summary.txt $(1)/result
endef

# Run on the sources
define lane_reset_run
rm -rf $(LANE_RESET_DIR)/$(LANE_RESET_NAME)
mkdir -p $(LANE_RESET_DIR)/$(LANE_RESET_NAME)
$(call lane_reset_simulate,$(LANE_RESET_DIR)/$(LANE_RESET_NAME),$(LANE_RESET_NAME),$(LANE_RESET_SOURCES),design,lane-reset-test)
endef

# Run on a patched copy of rtl_lp
# The units of rtl_lp come from the copy, every other unit from rtl.
define lane_reset_fault_run
rm -rf $(LANE_RESET_DIR)/fault
mkdir -p $(LANE_RESET_DIR)/fault/src
cp -r rtl_lp $(LANE_RESET_DIR)/fault/src/
patch -d $(LANE_RESET_DIR)/fault/src -p1 --no-backup-if-mismatch < $(LANE_RESET_FAULT)
$(call lane_reset_simulate,$(LANE_RESET_DIR)/fault,fault,$(patsubst rtl_lp/%,$(LANE_RESET_DIR)/fault/src/rtl_lp/%,$(LP_RTL_FILES)),mutant,lane-reset-fault)
endef
