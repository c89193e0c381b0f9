# ============================================================================
# tools.mk  Tool commands and synthesis rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQUIV         ?= eqcheck
PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis threads, pinned to their own cores
SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 0-3
SYNTH_PIN     ?= taskset -c $(SYNTH_CPUS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL           ?= $(wildcard rtl/*.v)
SLICE_RTL     ?= $(RTL)
TOP_RTL       ?= $(RTL)
SLICE_MACROS  := --macro fakeram_256x128 --macro fakeram7_256x32

# The top reads the slice's slow view once it exists, else it keeps the slice
# as a box with estimated port times.
SLICE_LIB     ?=

# ----------------------------------------------------------------------------
# Restricted view
# ----------------------------------------------------------------------------
VIEW          := build/view/approved_cells.txt

$(VIEW): $(call stamp,scripts/restricted_view.py flow/approved_cells.txt)
	$(PYTHON) scripts/restricted_view.py --out build/view --list flow/approved_cells.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
build/rdv_slice/synth/synth.v: $(call stamp,$(SLICE_RTL) constraints/rdv_slice.func.sdc constraints/grades.sdc tools/synth.tcl) $(VIEW)
	@mkdir -p $(@D)
	$(SYNTH_PIN) $(SYNTH) tools/synth.tcl rdv_slice $(@D) $(SYNTH_THREADS) $(SLICE_RTL) \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true
	scripts/check_cells $(SLICE_MACROS) $@ > $(@D)/check_cells.txt; \
	    status=$$?; cat $(@D)/check_cells.txt; exit $$status

build/rdv_top/synth/synth.v: $(call stamp,$(TOP_RTL) constraints/rdv_top.func.sdc constraints/grades.sdc tools/synth.tcl) $(VIEW) $(SLICE_LIB)
	@mkdir -p $(@D)
	SLICE_LIB=$(SLICE_LIB) $(SYNTH_PIN) $(SYNTH) tools/synth.tcl rdv_top $(@D) $(SYNTH_THREADS) $(TOP_RTL) \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/synth.log || true
	scripts/check_cells --macro rdv_slice $@ > $(@D)/check_cells.txt; \
	    status=$$?; cat $(@D)/check_cells.txt; exit $$status

.PHONY: view synth synth-slice synth-top
view: $(VIEW)
synth-slice: build/rdv_slice/synth/synth.v
synth-top: build/rdv_top/synth/synth.v
synth: synth-slice synth-top

include tools/equiv.mk
include tools/scan.mk
include tools/saturation.mk
include tools/status.mk
include tools/rate.mk
