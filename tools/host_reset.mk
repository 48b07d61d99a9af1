# Simulator run of the host reset bench

# The bench reads the whole source list of release 1.2, with itself as the only top, on one
# simulator thread. HOST_RESET_BENCH can name another copy of the bench and HOST_RESET_NAME the
# run, so that a bad input runs beside the good one.
HOST_RESET_DIR     ?= $(BUILD)/host_reset
HOST_RESET_TIMEOUT ?= 300
HOST_RESET_BENCH   ?= tests/host_reset/host_reset_tb.sv
HOST_RESET_NAME    ?= host_reset
HOST_RESET_RUN     := $(HOST_RESET_DIR)/$(HOST_RESET_NAME)
HOST_RESET_VERDICT := python3 tests/survivors/verdict.py

# One run and its verdict
# The progress lines of the bench and every error go to the terminal, the whole log to run.log.
# The result line goes to result, and the table fails unless the bench printed its pass line and
# the simulator ended with status 0.
define host_reset_simulate
rm -rf $(HOST_RESET_RUN)
mkdir -p $(HOST_RESET_RUN)
printf '%s\n' $(SIM_MODELS) $(LP_RTL_FILES) $(HOST_RESET_BENCH) > $(HOST_RESET_RUN)/files.f
echo "host reset: $(HOST_RESET_BENCH) on tpp_lp, log $(HOST_RESET_RUN)/run.log"
start=$$(date +%s.%N); \
{ status=0; timeout $(HOST_RESET_TIMEOUT) poppy sim -f $(HOST_RESET_RUN)/files.f --top host_reset_tb -nospecify \
    --seed $(SEED) --threads 1 --build-threads 1 || status=$$?; echo $$status > $(HOST_RESET_RUN)/status; } 2>&1 \
  | tee $(HOST_RESET_RUN)/run.log | { grep --line-buffered -E '^host_reset_tb: |^ERROR: ' || true; }; \
$(HOST_RESET_VERDICT) judge --kind design --name $(HOST_RESET_NAME) --level tpp_lp --bench host_reset_tb \
  --log $(HOST_RESET_RUN)/run.log --status $$(cat $(HOST_RESET_RUN)/status) \
  --seconds $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }') \
  --result $(HOST_RESET_RUN)/result
$(HOST_RESET_VERDICT) table --kind design --target host-reset-test --out $(HOST_RESET_RUN)/summary.txt \
  $(HOST_RESET_RUN)/result
endef
