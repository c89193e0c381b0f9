# ============================================================================
# saturation.mk  Directed simulation of the saturating word counters
# ============================================================================

SATURATION_SIM_DIR  ?= build/saturation/directed
SATURATION_SEED     ?= 1
SATURATION_SECONDS  ?= 600
SATURATION_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Top's RTL with the fakeram models and the kit's clock-gate cell
# ----------------------------------------------------------------------------
# The run fails unless poppy exits with 0 within SATURATION_SECONDS and the
# testbench prints its pass line.
.PHONY: saturation-directed
saturation-directed:
	@rm -rf $(SATURATION_SIM_DIR); mkdir -p $(SATURATION_SIM_DIR)
	@printf '%s\n' tb/rdv_saturation_tb.sv $(SATURATION_RTL)/*.v models/*.v $(SATURATION_CELLS) > $(SATURATION_SIM_DIR)/files.f
	@start=$$SECONDS; \
	    timeout $(SATURATION_SECONDS) taskset -c $(SATURATION_CPUS) $(SIM) sim -f $(SATURATION_SIM_DIR)/files.f \
	        --top rdv_saturation_tb --timescale 1ns/1ps --seed $(SATURATION_SEED) > $(SATURATION_SIM_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^SATURATION |^ERROR|^FATAL' $(SATURATION_SIM_DIR)/sim.log | head -n 20; \
	    echo "simulator exit $$status after $$((SECONDS - start)) s, log $(SATURATION_SIM_DIR)/sim.log"; \
	    [ $$status -eq 0 ] && grep -q '^SATURATION PASS' $(SATURATION_SIM_DIR)/sim.log
