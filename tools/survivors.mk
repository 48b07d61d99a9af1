# Simulator runs of the survivor tests

# Every run uses one simulator thread. A unit bench reads the whole source list of its level, with
# the bench as the only top. Mutant runs drop the assertions, as the mutant check of sign-off
# does, so that a kill comes from the bench's own checks.
SURVIVOR_DIR      ?= $(BUILD)/survivors
SURVIVOR_TIMEOUT  ?= 600
SURVIVOR_VERDICT  := python3 tests/survivors/verdict.py
SURVIVOR_PERIOD   := $(call design_item,["clocks"][0]["period_ns"])
SURVIVOR_UNITS    := sync_cell lane_buffer lane_rx tpp_regs lane_reader reset_sync deskew
SURVIVOR_LEVELS   := tpp_lp

# Sources of each level, relative to its root, and the folders that a mutant copy takes
survivor_root.tpp         := .
survivor_root.tpp_eco1    := $(ECO1_SRC)
survivor_root.tpp_lp      := .
survivor_sources.tpp      := $(RTL_FILES)
survivor_sources.tpp_eco1 := $(RTL_FILES)
survivor_sources.tpp_lp   := $(LP_RTL_FILES)
survivor_folders.tpp      := rtl
survivor_folders.tpp_eco1 := rtl
survivor_folders.tpp_lp   := rtl rtl_lp

# Benches: tops, files and plusargs
# The calibration monitor runs beside the workload run of the release 1.2 bench, the ECO 1 copy.
$(foreach unit,$(SURVIVOR_UNITS),$(eval survivor_tops.$(unit) := $(unit)_tb))
$(foreach unit,$(SURVIVOR_UNITS),$(eval survivor_bench.$(unit) := tests/survivors/$(unit)_tb.sv))
$(foreach unit,$(SURVIVOR_UNITS),$(eval survivor_plusargs.$(unit) :=))
survivor_tops.calib     := tpp_tb calib_monitor
survivor_bench.calib    := $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) tests/survivors/calib_monitor.sv
survivor_plusargs.calib := +test=workload +period_ns=$(SURVIVOR_PERIOD)

# Mutants as patch:level:bench
# Releases 1.0 and 1.1 are withdrawn, so only the mutants of release 1.2 run.
SURVIVOR_MUTANTS := \
  sync_stage2_no_reset:tpp_lp:sync_cell \
  buffer_read_count_bit3_lp:tpp_lp:lane_buffer \
  regs_misplaced_bit14_lp:tpp_lp:tpp_regs \
  rx_comma_no_reset_lp:tpp_lp:lane_rx \
  calib_repeat_match_off:tpp_lp:calib \
  calib_last_valid_hold:tpp_lp:calib \
  calib_hold_enable:tpp_lp:calib \
  reader_occupancy_bit0_lp:tpp_lp:lane_reader \
  reset_stage1_no_reset:tpp_lp:reset_sync \
  entry_clock_inverted_lp:tpp_lp:lane_buffer \
  entry_write_stuck_lp:tpp_lp:lane_buffer \
  buffer_write_full_ignored_lp:tpp_lp:lane_buffer \
  deskew_phase_slot_inverted_lp:tpp_lp:deskew

# One run and its verdict
# $(1) is the work folder, $(2) the bench, $(3) the source files, $(4) design or mutant, $(5) the
# run's name and $(6) its level. The result line goes to $(1)/result.
define survivor_simulate
printf '%s\n' $(SIM_MODELS) $(3) $(survivor_bench.$(2)) > $(1)/files.f; \
start=$$(date +%s.%N); status=0; \
timeout $(SURVIVOR_TIMEOUT) poppy sim -f $(1)/files.f $(addprefix --top ,$(survivor_tops.$(2))) -nospecify \
  --seed $(SEED) --threads 1 --build-threads 1 $(if $(filter mutant,$(4)),--no-assert) $(survivor_plusargs.$(2)) \
  > $(1)/run.log 2>&1 || status=$$?; \
$(SURVIVOR_VERDICT) judge --kind $(4) --name $(5) --level $(6) --bench $(subst $(space),$(comma),$(survivor_tops.$(2))) \
  --log $(1)/run.log --status $$status --seconds $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }') \
  --result $(1)/result
endef

# Bench on the design
# $(1) is the bench and $(2) the level.
define survivor_test_rule
SURVIVOR_TEST_RESULTS += $(SURVIVOR_DIR)/tests/$(1).$(2)/result

.PHONY: survivor-test-$(1).$(2)
survivor-test-$(1).$(2): $(ECO1_DESIGN)
	@rm -rf $(SURVIVOR_DIR)/tests/$(1).$(2)
	@mkdir -p $(SURVIVOR_DIR)/tests/$(1).$(2)
	@echo "survivors: $(1) bench on $(2), log $(SURVIVOR_DIR)/tests/$(1).$(2)/run.log"
	@$$(call survivor_simulate,$(SURVIVOR_DIR)/tests/$(1).$(2),$(1),$(addprefix $(survivor_root.$(2))/,$(survivor_sources.$(2))),design,$(1),$(2))
endef

# Bench on a copy of the level's sources with one mutant patch
# $(1) is the patch, $(2) the level and $(3) the bench.
define survivor_mutant_rule
SURVIVOR_MUTANT_RESULTS += $(SURVIVOR_DIR)/mutants/$(1).$(2)/result

.PHONY: survivor-mutant-$(1).$(2)
survivor-mutant-$(1).$(2): $(ECO1_DESIGN)
	@rm -rf $(SURVIVOR_DIR)/mutants/$(1).$(2)
	@mkdir -p $(SURVIVOR_DIR)/mutants/$(1).$(2)/src
	@echo "survivors: mutant $(1) on $(2), $(3) bench, log $(SURVIVOR_DIR)/mutants/$(1).$(2)/run.log"
	@work=$(SURVIVOR_DIR)/mutants/$(1).$(2); \
	cp -r $(addprefix $(survivor_root.$(2))/,$(survivor_folders.$(2))) $$$$work/src/; \
	if ! patch -d $$$$work/src -p1 --no-backup-if-mismatch < tests/survivors/mutants/$(1).patch > $$$$work/patch.log 2>&1; then \
	  $(SURVIVOR_VERDICT) judge --kind mutant --name $(1) --level $(2) --bench $(subst $(space),$(comma),$(survivor_tops.$(3))) \
	    --not-run "the patch did not apply, see $$$$work/patch.log" --result $$$$work/result; \
	else \
	  $$(call survivor_simulate,$$$$work,$(3),$(addprefix $$$$work/src/,$(survivor_sources.$(2))),mutant,$(1),$(2)); \
	fi
endef

$(foreach unit,$(SURVIVOR_UNITS),$(foreach level,$(SURVIVOR_LEVELS),$(eval $(call survivor_test_rule,$(unit),$(level)))))
$(eval $(call survivor_test_rule,calib,tpp_lp))
$(foreach mutant,$(SURVIVOR_MUTANTS),$(eval $(call survivor_mutant_rule,$(word 1,$(subst :, ,$(mutant))),$(word 2,$(subst :, ,$(mutant))),$(word 3,$(subst :, ,$(mutant))))))

SURVIVOR_TEST_RUNS   := $(patsubst $(SURVIVOR_DIR)/tests/%/result,survivor-test-%,$(SURVIVOR_TEST_RESULTS))
SURVIVOR_MUTANT_RUNS := $(patsubst $(SURVIVOR_DIR)/mutants/%/result,survivor-mutant-%,$(SURVIVOR_MUTANT_RESULTS))
