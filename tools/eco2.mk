# ============================================================================
# eco2.mk  Synthesis and directed run of the eco2 patched RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top's frozen script and settings, on the patched copy of the RTL

$(ECO2_TOP)/synth/synth.v: $(ECO2_DIR)/rtl/applied $(call stamp,constraints/rdv_top.func.sdc constraints/grades.sdc tools/synth.tcl) \
                           $(VIEW) $(SLICE_LIB)
	@mkdir -p $(@D)
	SLICE_LIB=$(SLICE_LIB) $(SYNTH_PIN) $(SYNTH) tools/synth.tcl rdv_top $(@D) $(SYNTH_THREADS) \
	    $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(TOP_RTL)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true
	scripts/check_cells --macro rdv_slice $@ > $(@D)/check_cells.txt; \
	    status=$$?; cat $(@D)/check_cells.txt; exit $$status

.PHONY: eco2-synth
eco2-synth: $(ECO2_TOP)/synth/synth.v

# ----------------------------------------------------------------------------
# Directed simulation of the patched top
# ----------------------------------------------------------------------------
# ECO2_RTL_DIR names another copy of the RTL, such as rtl/ of release 1.3 or
# a planted mutant. The run fails unless poppy exits with 0 within
# ECO2_SECONDS and the testbench prints its pass line.
ECO2_SIM_DIR  ?= build/eco2/directed
ECO2_SEED     ?= 1
ECO2_SECONDS  ?= 120

.PHONY: eco2-directed
eco2-directed: $(ECO2_DIR)/rtl/applied
	@rm -rf $(ECO2_SIM_DIR); mkdir -p $(ECO2_SIM_DIR)
	@printf '%s\n' eco/tb/rdv_eco2_tb.sv $(ECO2_RTL_DIR)/*.v models/*.v $(SATURATION_CELLS) > $(ECO2_SIM_DIR)/files.f
	@start=$$SECONDS; \
	    timeout $(ECO2_SECONDS) taskset -c $(ECO2_CPUS) $(SIM) sim -f $(ECO2_SIM_DIR)/files.f \
	        --top rdv_eco2_tb --timescale 1ns/1ps --seed $(ECO2_SEED) > $(ECO2_SIM_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^ERROR' $(ECO2_SIM_DIR)/sim.log | head -n 10; \
	    grep -E '^ECO2 |^FATAL' $(ECO2_SIM_DIR)/sim.log; \
	    echo "simulator exit $$status after $$((SECONDS - start)) s, log $(ECO2_SIM_DIR)/sim.log"; \
	    [ $$status -eq 0 ] && grep -q '^ECO2 PASS' $(ECO2_SIM_DIR)/sim.log
