# Clock and data gating test of release 1.2

# The workload run of the bench, with the plusargs that sign-off gives it, on the RTL of tpp_lp
# with the gating monitor as a second top. The comparer reads the counts of the power window
# against the plan. Each run simulates on at most GATING_THREADS threads.
GATING_DIR      ?= $(BUILD)/gating
GATING_THREADS  ?= 2
GATING_LIMITS   := signoff/tpp_lp.limits.toml
GATING_MEASURES := runs/power_measures.txt
GATING_RATES    := python3 tests/gating/gating_rates.py
GATING_FAULT    := tests/faults/gating_enable_held.patch
GATING_MUTANTS  := $(GATING_FAULT) $(sort $(wildcard tests/gating/mutants/*.patch))

.PHONY: gating-test gating-fault gating-mutants gating-patched

# Workload run with the monitor
# $(1) is the work folder and $(2) the folder of the level's own units. The simulator's status
# goes to the comparer, which fails the run on it.
define gating_run
@mkdir -p $(1)
@rm -f $(1)/workload.log $(1)/status $(1)/rates.txt
@printf '%s\n' $(SIM_MODELS) > $(1)/files.f
plusargs=$$($(GATING_RATES) inputs --design $(LP_DESIGN) --units $(2) --limits $(GATING_LIMITS) --files $(1)/files.f); \
echo "gating: workload run on $(2), $$plusargs, log $(1)/workload.log"; \
{ status=0; timeout 900 poppy sim -f $(1)/files.f --top tpp_tb --top gating_monitor -nospecify --seed $(SEED) \
    --threads $(GATING_THREADS) --build-threads $(GATING_THREADS) $$plusargs || status=$$?; echo $$status > $(1)/status; } 2>&1 \
  | tee $(1)/workload.log | { grep --line-buffered -E '^gating: |^BENCH ' || true; }; \
$(GATING_RATES) compare $(1)/workload.log --limits $(GATING_LIMITS) --measures $(GATING_MEASURES) \
  --status $$(cat $(1)/status) | tee $(1)/rates.txt
endef

gating-test: lp-source
	$(call gating_run,$(GATING_DIR)/rtl_lp,rtl_lp)

# Run on a patched copy of the level's units
# GATING_PATCH names the patch and GATING_WORK the folder of the copy and the run.
gating-patched: lp-source
	@test -n "$(GATING_PATCH)" -a -n "$(GATING_WORK)" || { echo "gating: set GATING_PATCH and GATING_WORK"; exit 2; }
	rm -rf $(GATING_WORK)
	mkdir -p $(GATING_WORK)/src
	cp -r rtl_lp $(GATING_WORK)/src/
	patch -d $(GATING_WORK)/src -p1 --no-backup-if-mismatch < $(GATING_PATCH)
	$(call gating_run,$(GATING_WORK),$(GATING_WORK)/src/rtl_lp)

# Planted fault: the streams' holding gate held open
# The test must fail on the holding rate alone, with the workload run passing, since the fault
# changes power only.
gating-fault:
	@echo "gating-fault: $(GATING_FAULT) on a copy in $(GATING_DIR)/fault"
	-@$(MAKE) --no-print-directory gating-patched GATING_PATCH=$(GATING_FAULT) GATING_WORK=$(GATING_DIR)/fault
	@result=$(GATING_DIR)/fault/rates.txt; \
	if ! test -s $$result; then echo "gating-fault: the test did not run"; exit 1; fi; \
	if ! tail -n 1 $$result | grep -q '^GATING FAIL: .*(stream_holding)$$'; then \
	  echo "gating-fault: expected a FAIL on stream_holding alone, got: $$(tail -n 1 $$result)"; exit 1; fi; \
	if ! grep -q '^gating: the workload run passed' $$result; then \
	  echo "gating-fault: the workload run failed too, so the fault is not one of power alone"; exit 1; fi; \
	echo "gating-fault: the test failed as it must: $$(tail -n 1 $$result)"

# Power mutants
# Each patch goes onto its own copy. A mutant is killed when the comparer fails it on a rate,
# and the table says whether the bench failed too.
gating-mutants:
	@mkdir -p $(GATING_DIR)/mutants
	@summary=$(GATING_DIR)/mutants/summary.txt; \
	printf '%-28s %-8s %-10s %s\n' mutant verdict bench "closing line" > $$summary; \
	survivors=0; \
	for patch in $(GATING_MUTANTS); do \
	  name=$$(basename $$patch .patch); work=$(GATING_DIR)/mutants/$$name; \
	  echo "gating-mutants: $$name"; \
	  $(MAKE) --no-print-directory gating-patched GATING_PATCH=$$patch GATING_WORK=$$work > $$work.log 2>&1 || true; \
	  last=$$(tail -n 1 $$work/rates.txt 2>/dev/null || echo "no result, see $$work.log"); \
	  if grep -qs '^gating: the workload run passed' $$work/rates.txt; then bench=passed; else bench=failed; fi; \
	  case "$$last" in \
	    "GATING FAIL: "*" ratios outside their bands "*) verdict=killed;; \
	    "GATING FAIL: "*"the workload run did not pass") verdict="bench";; \
	    "GATING PASS: "*) verdict=survived; survivors=$$((survivors + 1));; \
	    *) verdict="not run"; survivors=$$((survivors + 1));; \
	  esac; \
	  printf '%-28s %-8s %-10s %s\n' $$name "$$verdict" $$bench "$$last" | tee -a $$summary; \
	done; \
	echo "gating-mutants: table in $$summary"; \
	if [ $$survivors -gt 0 ]; then echo "gating-mutants: $$survivors mutants survived or did not run"; exit 1; fi; \
	echo "gating-mutants: every mutant killed"
