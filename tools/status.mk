# ============================================================================
# status.mk  Directed simulation of STATUS.SATURATED on the top
# ============================================================================

STATUS_SIM_DIR  ?= build/status/directed
STATUS_SEED     ?= 1
STATUS_SECONDS  ?= 120

# ----------------------------------------------------------------------------
# Top's RTL with the fakeram models and the kit's clock-gate cell
# ----------------------------------------------------------------------------
# STATUS_RTL names another copy of rtl/, such as release 1.3's or a planted
# mutant. The run fails unless poppy exits with 0 within STATUS_SECONDS and
# the testbench prints its pass line.
.PHONY: status-directed
status-directed:
	@rm -rf $(STATUS_SIM_DIR); mkdir -p $(STATUS_SIM_DIR)
	@printf '%s\n' tb/rdv_status_tb.sv $(STATUS_RTL)/*.v models/*.v $(SATURATION_CELLS) > $(STATUS_SIM_DIR)/files.f
	@start=$$SECONDS; \
	    timeout $(STATUS_SECONDS) taskset -c $(STATUS_CPUS) $(SIM) sim -f $(STATUS_SIM_DIR)/files.f \
	        --top rdv_status_tb --timescale 1ns/1ps --seed $(STATUS_SEED) > $(STATUS_SIM_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^ERROR' $(STATUS_SIM_DIR)/sim.log | head -n 10; \
	    grep -E '^STATUS (PASS|FAIL)|^FATAL' $(STATUS_SIM_DIR)/sim.log; \
	    echo "simulator exit $$status after $$((SECONDS - start)) s, log $(STATUS_SIM_DIR)/sim.log"; \
	    [ $$status -eq 0 ] && grep -q '^STATUS PASS' $(STATUS_SIM_DIR)/sim.log
