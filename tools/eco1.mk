# ============================================================================
# eco1.mk  Proof and directed simulation of the counter ECO
# ============================================================================

ECO1_RTL_DIR   ?= $(ECO1_DIR)/rtl
ECO1_SIM_DIR   ?= $(ECO1_DIR)/directed
ECO1_SEED      ?= 1
ECO1_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO1_CPUS      ?= 12-13

.PHONY: eco1-directed eco1-proof

# ----------------------------------------------------------------------------
# Directed simulation
# ----------------------------------------------------------------------------
# ECO1_RTL_DIR=rtl runs the same test on the release RTL, which must fail.
eco1-directed: eco1-rtl
	@mkdir -p $(ECO1_SIM_DIR)
	@printf '%s\n' eco/tb/rdv_eco1_tb.sv $(ECO1_RTL_DIR)/*.v models/*.v $(ECO1_CELLS) > $(ECO1_SIM_DIR)/files.f
	@start=$$SECONDS; \
	    taskset -c $(ECO1_CPUS) $(SIM) sim -f $(ECO1_SIM_DIR)/files.f --top rdv_eco1_tb --timescale 1ns/1ps --seed $(ECO1_SEED) \
	        > $(ECO1_SIM_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^ECO1 |^ERROR|^FATAL' $(ECO1_SIM_DIR)/sim.log | head -n 20; \
	    echo "simulator exit $$status after $$((SECONDS - start)) s, log $(ECO1_SIM_DIR)/sim.log"; \
	    [ $$status -eq 0 ] && grep -q '^ECO1 PASS' $(ECO1_SIM_DIR)/sim.log

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
eco1-proof: eco1-rtl
	taskset -c $(ECO1_CPUS) eco/formal/run_proof
