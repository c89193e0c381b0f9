# ============================================================================
# eco2.mk  Synthesis of the eco2 patched RTL
# ============================================================================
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
