# ============================================================================
# rate.mk  Event-rate runs of the top with stalled transfers
# ============================================================================

RATE_DIR     ?= build/rate
RATE_SEED    ?= 1
RATE_SECONDS ?= 300
RATE_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Spread load for each RATE_STALLED, one hot transfer for each RATE_HOT
# ----------------------------------------------------------------------------
# Each run adds one line to bankstall.txt: the testbench's RATE line with the
# run's seconds, or a FAIL line unless poppy exits with 0 within RATE_SECONDS,
# the testbench passes and it prints a RATE line. The recipe leaves the
# judgement, FAIL lines included, to scripts/check_rate.
.PHONY: rate-bankstall-runs
rate-bankstall-runs:
	@rm -rf $(RATE_DIR); mkdir -p $(RATE_DIR)
	@printf '%s\n' tb/rdv_ref_model.sv tb/rdv_tb.sv rtl/*.v models/*.v $(RATE_CELLS) > $(RATE_DIR)/files.f
	@for run in $(RATE_RUNS); do \
	    load=$${run%%:*}; stalled=$${run#*:}; log=$(RATE_DIR)/bankstall_$${load}_$$stalled.log; \
	    hot=; [ $$load = hot ] && hot=+hot; \
	    start=$$SECONDS; \
	    timeout $(RATE_SECONDS) taskset -c $(RATE_CPUS) $(SIM) sim -f $(RATE_DIR)/files.f \
	        --top rdv_tb --timescale 1ns/1ps --seed $(RATE_SEED) +test=bankstall +stalled=$$stalled $$hot \
	        > $$log 2>&1; \
	    status=$$?; seconds=$$((SECONDS - start)); \
	    line=$$(grep -E '^RATE bankstall ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ -n "$$line" ] && grep -q '^BENCH PASS' $$log; then \
	        echo "$$line seconds=$$seconds"; \
	    else \
	        echo "FAIL bankstall stalled=$$stalled load=$$load exit=$$status seconds=$$seconds log=$$log"; \
	    fi | tee -a $(RATE_DIR)/bankstall.txt; \
	done
