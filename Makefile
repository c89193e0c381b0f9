# ============================================================================
# Makefile  Build, check and sign-off targets of Nepheline-RDV
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The slice's own files, as designs/rdv_slice.json lists them; the top's
# synthesis reads all of rtl/ with the slice as a box.
SLICE_RTL := rtl/rdv_slice.v rtl/rdv_slice_ingress.v rtl/rdv_slice_pipe.v rtl/rdv_merge.v \
             rtl/rdv_write_buffer.v rtl/rdv_bank_arbiter.v rtl/rdv_slice_activity.v rtl/rdv_scanner.v \
             rtl/rdv_slice_path.v rtl/rdv_sram_record.v rtl/rdv_sram_meta.v rtl/rdv_clock_gate.v
TOP_RTL   := $(wildcard rtl/*.v)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of a committed input changes, not its
# date: rules name $(call stamp,FILE), whose date moves only when the file's
# hash does.
STAMP_DIR := build/stamp
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: % .FORCE
	@mkdir -p $(@D); sha256sum $< > $@.tmp; \
	    if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv -f $@.tmp $@; fi

.PHONY: .FORCE
.FORCE:
.PRECIOUS: $(STAMP_DIR)/%.sha256

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

SIGNOFF ?= signoff
LEVELS  := rdv_slice rdv_top

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# The slice is tested where it stands, by the top's testbench.
.PHONY: bench bench-rdv_slice bench-rdv_top
bench: bench-rdv_slice bench-rdv_top
$(addprefix bench-,$(LEVELS)): bench-%: $(VIEW)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

.PHONY: coverage coverage-rdv_slice coverage-rdv_top
coverage: coverage-rdv_slice coverage-rdv_top
$(addprefix coverage-,$(LEVELS)): coverage-%: $(VIEW)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/$*.coverage

.PHONY: mutants mutants-rdv_slice mutants-rdv_top
mutants: mutants-rdv_top
$(addprefix mutants-,$(LEVELS)): mutants-%: $(VIEW)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.mutants

# Proofs on the scanner's cuts (sby with abc), on two cores
.PHONY: formal slice-races
formal:
	taskset -c 0-1 formal/run_formal

# Directed slice runs of the scanner's races (Verilator)
slice-races:
	mkdir -p build/slice_races
	taskset -c 0-1 formal/run_slice_races

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
.PHONY: early early-rdv_slice early-rdv_top
early: early-rdv_slice early-rdv_top
early-rdv_slice: build/rdv_slice/global_place.def
	$(SIGNOFF) run signoff/rdv_slice.toml --early $< --out build/signoff/rdv_slice.early
early-rdv_top: build/rdv_top/synth/synth.v slice-views
	$(SIGNOFF) run signoff/rdv_top.toml --early $< --out build/signoff/rdv_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci check-cells-placed
ci:
	scripts/run_checks

check-cells-placed: build/rdv_slice/detail_place.def
	scripts/check_cells $(SLICE_MACROS) $<

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# make signoff rebuilds both levels, runs the sign-off command on the slice
# and then the top, and the project's own checks below.
# The check-hold-% and check-floorplan-routed-% patterns stay off .PHONY,
# whose targets no pattern rule serves.
.PHONY: signoff flat-timing scan-check-routed check-cells-all check-clock-balance
signoff:
	scripts/run_signoff

flat-timing: build/rdv_top/final.odb build/rdv_slice/final.odb $(VIEW)
	PNR="$(PNR)" scripts/flat_timing

scan-check-routed: build/rdv_slice/final.odb build/rdv_top/final.odb
	SLICE_NETLIST=build/rdv_slice/final.v TOP_NETLIST=build/rdv_top/final.v WORK_DIR=build/scan_routed \
	    SIM_SCAN=$(SCAN_SIM) SIM_THREADS=$(SCAN_THREADS) scripts/scan_shift_check

# Synthesized, placed and routed netlists of both levels
CELL_CHECKS := build/rdv_slice/synth/synth.v build/rdv_slice/detail_place.def build/rdv_slice/final.def \
               build/rdv_top/synth/synth.v build/rdv_top/detail_place.def build/rdv_top/final.def
check-cells-all: $(CELL_CHECKS)
	@status=0; for file in $(CELL_CHECKS); do \
	    case $$file in build/rdv_slice/*) macros="$(SLICE_MACROS)";; *) macros="--macro rdv_slice";; esac; \
	    scripts/check_cells $$macros $$file || status=1; \
	done; exit $$status

# clk_axi within 10 ps of clk at the crossing registers, SS and FF
check-clock-balance: build/rdv_top/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_clock_balance

check-hold-%: build/%/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_hold_buffers $*

check-floorplan-routed-%: build/%/final.def
	OPENROAD="$(OPENROAD)" scripts/check_floorplan $* $<

# Supply feed points of the top's bumps, written into its sign-off
# configuration from the routed grid
.PHONY: power-sources
power-sources: build/rdv_top/final.def
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/rdv_top.toml

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The kit has one extraction corner, so the SPEF of every timing corner holds
# the same parasitics.
VIEW_OUT     := build/views
VIEW_CORNERS := SS TT FF
VIEW_FILES   := $(VIEW_OUT)/rdv_top.gds $(VIEW_OUT)/rdv_slice.gds $(VIEW_OUT)/rdv_slice.lef \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/rdv_slice_$(corner).lib) \
                $(foreach level,$(LEVELS),$(VIEW_OUT)/$(level).v $(VIEW_OUT)/$(level).def \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(level)_$(corner).spef) \
                    $(foreach mode,func shift,$(VIEW_OUT)/$(level).$(mode).sdc))

.PHONY: views
views: $(VIEW_FILES)
	cd $(VIEW_OUT) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS
	@echo "views in $(VIEW_OUT), listed in $(VIEW_OUT)/SHA256SUMS"

$(VIEW_OUT)/%.gds: build/%/final.gds
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/rdv_slice.lef: build/rdv_slice/rdv_slice.lef
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/rdv_slice_%.lib: build/rdv_slice/rdv_slice_%.lib
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/%.v: build/%/final.odb
	@mkdir -p $(@D); cp build/$*/final.v $@
$(VIEW_OUT)/%.def: build/%/final.odb
	@mkdir -p $(@D); cp build/$*/final.def $@
$(VIEW_OUT)/rdv_slice_%.spef: build/rdv_slice/final.odb
	@mkdir -p $(@D); cp build/rdv_slice/final.spef $@
$(VIEW_OUT)/rdv_top_%.spef: build/rdv_top/final.odb
	@mkdir -p $(@D); cp build/rdv_top/final.spef $@
$(VIEW_OUT)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D); cp $< $@

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "ci view synth place route-slice route-top gds-slice gds-top slice-views views signoff pictures check-floorplan bench mutants formal early equiv model"
