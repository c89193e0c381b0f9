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

# One layout is signed off at two speed grades (constraints/grades.sdc):
# each grade has its own sign-off configuration for each level.
GRADES        := 900mhz 1ghz
GRADE_CONFIGS := rdv_slice rdv_top rdv_slice_1ghz rdv_top_1ghz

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

# Saturation of the word counters, which the bench never reaches: a proof on
# rdv_counters and a directed run of the top (tools/saturation.mk).
# SATURATION_RTL names another copy of rtl/, such as a planted mutant.
SATURATION_RTL  ?= rtl
SATURATION_CPUS ?= 0-1

.PHONY: saturation-proof
saturation-proof:
	RTL_DIR=$(SATURATION_RTL) taskset -c $(SATURATION_CPUS) formal/saturation/run_proof

# STATUS bit 1 (SATURATED), which the bench never reads as 1: a proof of the
# bit and a miter of the other reads against release 1.3's units, and a
# directed run of the top (tools/status.mk).  STATUS_RTL names another copy
# of rtl/, such as release 1.3's or a planted mutant.
STATUS_RTL  ?= rtl
STATUS_CPUS ?= 0-1

.PHONY: status-proof
status-proof:
	RTL_DIR=$(STATUS_RTL) taskset -c $(STATUS_CPUS) formal/status/run_proof

# Event rate with transfers stalled on the busy record bank, outside CI.
# Each value of RATE_STALLED is a run of the spread load with that many
# transfers stalled in each of two slices, and each of RATE_HOT a run of one
# hot transfer with as many stalled (tools/rate.mk).  Every spread run must
# reach the requirement's 1000 per mille, and 1.6 Tb/s of 256-byte chunks at
# 900 MHz needs 868.
RATE_STALLED ?= 0 60 120 248
RATE_HOT     ?= 248
RATE_RUNS    := $(addprefix spread:,$(RATE_STALLED)) $(addprefix hot:,$(RATE_HOT))
RATE_CPUS    ?= 4-5

.PHONY: rate-bankstall
rate-bankstall: rate-bankstall-runs
	scripts/check_rate --required 1000 --needed 868 $(RATE_DIR)/bankstall.txt $(RATE_RUNS)

# The slice with gated bank clocks against release 1.4's slice: the miter's
# proof, its covers and three planted errors (SBY with z3), on three cores.
# POWER_MITER_RTL names another copy of rtl/, such as a planted mutant.
POWER_MITER_RTL  ?= rtl
POWER_MITER_CPUS ?= 0-2

.PHONY: power-miter
power-miter:
	RTL_DIR=$(POWER_MITER_RTL) taskset -c $(POWER_MITER_CPUS) formal/power_miter/run_proof

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
.PHONY: early early-rdv_slice early-rdv_top early-rdv_slice_1ghz early-rdv_top_1ghz
early: early-rdv_slice early-rdv_top early-rdv_slice_1ghz early-rdv_top_1ghz
early-rdv_slice early-rdv_slice_1ghz: early-%: build/rdv_slice/global_place.def
	$(SIGNOFF) run signoff/$*.toml --early $< --out build/signoff/$*.early
early-rdv_top early-rdv_top_1ghz: early-%: build/rdv_top/synth/synth.v slice-views
	$(SIGNOFF) run signoff/$*.toml --early $< --out build/signoff/$*.early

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
.PHONY: signoff flat-timing $(addprefix flat-timing-,$(GRADES)) scan-check-routed check-cells-all \
        check-clock-balance $(addprefix check-clock-balance-,$(GRADES)) check-min-period \
        check-bank-gates $(addprefix check-bank-gates-,$(GRADES))
signoff:
	scripts/run_signoff

# The release runs the same steps in the sign-off's release mode, from a
# clean checkout into an empty build folder, and then gathers the views.
.PHONY: release
release:
	scripts/run_release

# Flat timing of each grade, in a folder of its own
flat-timing: $(addprefix flat-timing-,$(GRADES))
$(addprefix flat-timing-,$(GRADES)): flat-timing-%: build/rdv_top/final.odb build/rdv_slice/final.odb $(VIEW)
	GRADE=$* FLAT_DIR=build/flat/$* PNR="$(PNR)" scripts/flat_timing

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

# Start layouts of sign-off's frozen check: release 1.0's outline, rows,
# macros and pins, from its routed DEFs, rebuilt from its own commit
RELEASE_1_0     := c26dacd
RELEASE_1_0_DIR := build/release_1.0
.PHONY: start-defs
start-defs:
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) view synth-slice build/rdv_slice/final.def slice-views build/rdv_top/final.def
	@for level in $(LEVELS); do \
	    $(PYTHON) scripts/start_def.py --def $(RELEASE_1_0_DIR)/build/$$level/final.def \
	        --out signoff/release_1.0/$$level.def \
	        --source "the routed DEF of release 1.0, built from commit c26dacd" || exit 1; \
	done

# Slice port budgets against the routed paths of both levels, each grade
# (specification, section 5.6)
.PHONY: check-port-budgets
check-port-budgets: $(addprefix check-port-budgets-,$(GRADES))
check-port-budgets-%: build/rdv_top/final.odb build/rdv_slice/final.odb
	PNR="$(PNR_PIN) $(PNR) -no_splash" scripts/check_port_budgets measure $* build/port_budgets/$*

# clk_axi within 10 ps of clk at the crossing registers, SS and FF, under
# each grade's constraints
check-clock-balance: $(addprefix check-clock-balance-,$(GRADES))
$(addprefix check-clock-balance-,$(GRADES)): check-clock-balance-%: build/rdv_top/final.odb
	GRADE=$* PNR="$(PNR_PIN) $(PNR)" scripts/check_clock_balance

# Power of each sign-off run by cell class and unit, after make signoff
.PHONY: power-breakdown
power-breakdown:
	@set -e; for suffix in "" _1ghz; do \
	    for level in rdv_slice rdv_top; do \
	        scripts/power_breakdown.py --run build/signoff/$$level$$suffix --netlist build/$$level/final.v \
	            --label "$$level$$suffix" > build/signoff/power_$$level$$suffix.txt; \
	        echo "build/signoff/power_$$level$$suffix.txt"; \
	    done; \
	done

# Each bank's clock gate on the routed slice: its gating check, the bank's
# read and input paths, and its clock against the registers, at SS and FF
check-bank-gates: $(addprefix check-bank-gates-,$(GRADES))
$(addprefix check-bank-gates-,$(GRADES)): check-bank-gates-%: build/rdv_slice/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_bank_gates $*


# Spare-cell clusters on each level's routed DEF: contents, tie nets, area
# and every register's distance to the nearest spare of each kind.  The
# layout adds clusters until every register lies within 25 um of one
# (flow/spares.tcl).  The slice's limit is half the diagonal of its 33 um
# grid plus half a cluster's width; the top's allows 3 um over the reach
# for half a cluster's width and the moves of detailed placement.  The
# top's count follows its placement: 15 on release 1.3's layout, 14 on
# release 1.5's (specification, section 16.2).
SPARE_CLUSTERS_rdv_slice := 9
SPARE_CLUSTERS_rdv_top   := 14
SPARE_DISTANCE_rdv_slice := 25
SPARE_DISTANCE_rdv_top   := 28
SPARE_LEF_rdv_top        := --lef build/rdv_slice/rdv_slice.lef
spare_options = --lef-list $(VIEW_LEF_LIST) $(SPARE_LEF_$(1)) \
                --clusters $(SPARE_CLUSTERS_$(1)) --max-distance $(SPARE_DISTANCE_$(1))

.PHONY: spare-report $(addprefix spare-report-,$(LEVELS)) check-spare-report-faults
spare-report: $(addprefix spare-report-,$(LEVELS))
spare-report-rdv_top: build/rdv_slice/rdv_slice.lef
$(addprefix spare-report-,$(LEVELS)): spare-report-%: build/%/final.def
	$(PYTHON) scripts/spare_report.py --def $< $(call spare_options,$*) --out build/$*/reports/spares.txt

check-spare-report-faults: build/rdv_slice/final.def build/rdv_top/final.def build/rdv_slice/rdv_slice.lef
	@status=0; $(foreach level,$(LEVELS),PYTHON=$(PYTHON) tests/check_spare_report_faults \
	    build/$(level)/final.def $(call spare_options,$(level)) || status=1;) exit $$status

# The slice view's minimum period at SS within each grade's clock, ahead of
# the top's sign-off on that view (specification 5.6)
check-min-period: build/rdv_slice/rdv_slice_SS.lib
	scripts/check_min_period $< constraints/grades.sdc $(GRADES)

check-hold-%: build/%/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_hold_buffers $*

check-floorplan-routed-%: build/%/final.def
	OPENROAD="$(OPENROAD)" scripts/check_floorplan $* $<

# Supply feed points of the top's bumps, written into its sign-off
# configuration from the routed grid
.PHONY: power-sources
power-sources: build/rdv_top/final.def
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/rdv_top.impl.toml

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The kit has one extraction corner, so the SPEF of every timing corner holds
# the same parasitics.  RELEASE=1 also demands each level's sign-off report,
# passed and on the files handed off.
VIEW_OUT     := build/views
VIEW_CORNERS := SS TT FF
VIEW_FILES   := $(VIEW_OUT)/rdv_top.gds $(VIEW_OUT)/rdv_slice.gds \
                $(VIEW_OUT)/restricted_view.py $(VIEW_OUT)/approved_cells.txt $(VIEW_OUT)/README.rst \
                $(VIEW_OUT)/grades.sdc \
                $(foreach level,$(LEVELS),$(VIEW_OUT)/$(level).v $(VIEW_OUT)/$(level).def $(VIEW_OUT)/$(level).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(level)_$(corner).lib $(VIEW_OUT)/$(level)_$(corner).spef) \
                    $(foreach mode,func shift,$(VIEW_OUT)/$(level).$(mode).sdc))
RELEASE      ?= 0
VIEW_CHECK_ENV = PNR="$(PNR_PIN) $(PNR)" PYTHON_EXE=$(PYTHON_EXE) \
                 TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 LAYER_MAP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: views check-views check-views-faults
views: $(VIEW_FILES)
	$(PYTHON) scripts/views_signoff.py --out $(VIEW_OUT)/signoff $(addprefix --level ,$(GRADE_CONFIGS)) \
	    $(if $(filter 1,$(RELEASE)),--release)
	cd $(VIEW_OUT) && sha256sum $(notdir $(VIEW_FILES)) $$(find signoff -type f | sort) > SHA256SUMS
	@echo "views in $(VIEW_OUT), listed in $(VIEW_OUT)/SHA256SUMS"

# The checks read the views as chip integration would, and the faults
# target feeds them damaged copies that they must refuse.
check-views: views
	$(VIEW_CHECK_ENV) scripts/check_views $(VIEW_OUT)

check-views-faults: views
	$(VIEW_CHECK_ENV) tests/check_views_faults $(VIEW_OUT)

# view_copies LEVEL: the level's routed views and models under their hand-off names
define view_copies
$(VIEW_OUT)/$(1).lef: build/$(1)/$(1).lef
	@mkdir -p $$(@D); cp $$< $$@
$(VIEW_OUT)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	@mkdir -p $$(@D); cp $$< $$@
$(VIEW_OUT)/$(1)_%.spef: build/$(1)/final.spef
	@mkdir -p $$(@D); cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_copies,$(level))))

$(VIEW_OUT)/%.gds: build/%/final.gds
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/%.v: build/%/final.odb
	@mkdir -p $(@D); cp build/$*/final.v $@
$(VIEW_OUT)/%.def: build/%/final.odb
	@mkdir -p $(@D); cp build/$*/final.def $@
$(VIEW_OUT)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/restricted_view.py: scripts/restricted_view.py
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/approved_cells.txt: flow/approved_cells.txt
	@mkdir -p $(@D); cp $< $@
$(VIEW_OUT)/README.rst: flow/views_readme.rst
	@mkdir -p $(@D); cp $< $@

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "ci view synth place route-slice route-top gds-slice gds-top slice-views top-views views check-views check-views-faults signoff release pictures check-floorplan check-min-period check-bank-gates power-breakdown start-defs check-port-budgets spare-report flat-timing flat-timing-900mhz flat-timing-1ghz bench mutants formal slice-races saturation-proof saturation-directed status-proof status-directed power-miter rate-bankstall early equiv model"
