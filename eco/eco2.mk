# ============================================================================
# eco2.mk  Metal-only ECO eco2 on the routed top of release 1.3
# ============================================================================
# STATUS bit 1 (SATURATED) reads the OR of the five word counters at
# 0xFFFFFFFF (specification, section 17).  Release 1.3's files stay as they
# are: the patch is applied to a copy of the RTL, and the ECO stage starts
# from release 1.3's routed top, which make rebuilds from those files.

ECO2_DIR := build/eco2
ECO2_TOP := $(ECO2_DIR)/rdv_top

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The patch fails the build if it no longer applies.
ECO2_RTL := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(TOP_RTL))

$(ECO2_DIR)/rtl/applied: $(call stamp,$(TOP_RTL) eco/eco2.patch)
	rm -rf $(ECO2_DIR)/rtl
	mkdir -p $(ECO2_DIR)/rtl
	cp $(TOP_RTL) $(ECO2_DIR)/rtl/
	patch -d $(ECO2_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/eco2.patch
	touch $@

$(ECO2_RTL): $(ECO2_DIR)/rtl/applied
	@test -f $@

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_DIR)/rtl/applied

# ----------------------------------------------------------------------------
# Checks of the patched RTL
# ----------------------------------------------------------------------------
# ECO2_RTL_DIR names another copy of the RTL, such as rtl/ of release 1.3 or
# a planted mutant, for both the proofs and the directed run.
ECO2_RTL_DIR ?= $(ECO2_DIR)/rtl
ECO2_CPUS    ?= 0-1

# Proof of STATUS.SATURATED and the miter against release 1.3 (SBY)
.PHONY: eco2-proof
eco2-proof: $(ECO2_DIR)/rtl/applied
	RTL_DIR=$(ECO2_RTL_DIR) taskset -c $(ECO2_CPUS) eco/formal/run_proof

# Synthesis and the directed run
include tools/eco2.mk

# ----------------------------------------------------------------------------
# Feasibility and patch
# ----------------------------------------------------------------------------
# Base nets of the needed terms by exact function, the gates left to build
# mapped onto spares, and the patched target proved equal to the new netlist's
ECO2_BASE := build/rdv_top
ECO2_LIBERTY := 'build/view/lib/SS/*.lib'

$(ECO2_TOP)/patch.lst: $(ECO2_TOP)/synth/synth.v $(ECO2_BASE)/final.odb $(call stamp,eco/eco2_patch.py eco/netfunc.py)
	$(PYTHON) eco/eco2_patch.py --liberty $(ECO2_LIBERTY) --base $(ECO2_BASE)/final.v --base-def $(ECO2_BASE)/final.def \
	    --new $< --out $(@D) > $(@D)/patch.log 2>&1 || { tail -n 30 $(@D)/patch.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(@D)/patch.log

# ----------------------------------------------------------------------------
# Metal-only ECO stage
# ----------------------------------------------------------------------------
# The netlist edits on the base database, routing of the changed nets with
# all other wiring held, the splice into the patched DEF, and the ECO top's
# database, netlist and parasitics.  No cell is added, removed, moved or
# resized, and nothing repairs timing.
ECO2_LAYERS := ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M5
eco2_stage = DESIGN=rdv_top BUILD_DIR=$(ECO2_TOP) $(PNR_PIN) $(PNR) $(PNR_FLAGS) eco/$(1).tcl > $(ECO2_TOP)/$(1).log 2>&1 || \
             { tail -n 30 $(ECO2_TOP)/$(1).log; exit 1; }

$(ECO2_TOP)/connect.def: $(ECO2_TOP)/patch.lst $(ECO2_BASE)/final.odb $(call stamp,eco/eco2_connect.tcl $(LAYOUT_COMMON))
	ECO_BASE_ODB=$(ECO2_BASE)/final.odb ECO_PATCH=$< $(call eco2_stage,eco2_connect)
	@grep -E '^(dont_touch|changed nets)' $(ECO2_TOP)/eco2_connect.log

$(ECO2_TOP)/route.def: $(ECO2_TOP)/connect.def $(call stamp,eco/eco2_route.tcl)
	$(ECO2_LAYERS) $(call eco2_stage,eco2_route)
	@grep -E '^(held nets|router violations)' $(ECO2_TOP)/eco2_route.log

$(ECO2_TOP)/final.def: $(ECO2_TOP)/route.def $(call stamp,eco/def_splice.py)
	$(PYTHON) eco/def_splice.py --patched $(ECO2_TOP)/connect.def --routed $< --changed $(ECO2_TOP)/changed_nets.txt \
	    --base $(ECO2_BASE)/final.def --out $@

$(ECO2_TOP)/final.odb: $(ECO2_TOP)/final.def $(call stamp,eco/eco2_final.tcl)
	$(call eco2_stage,eco2_final)
	@grep -E '^dont_touch' $(ECO2_TOP)/eco2_final.log

$(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef: $(ECO2_TOP)/final.odb
	@test -f $@

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def build/rdv_slice/final.gds build/rdv_slice/rdv_slice.lef \
                       $(call stamp,scripts/gds_merge.py)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lef-list $(VIEW_LEF_LIST) --lef build/rdv_slice/rdv_slice.lef \
	    --platform $(FLOW_HOME)/platforms/asap7 $(addprefix --gds ,$(CELL_GDS)) --gds build/rdv_slice/final.gds \
	    --out $@ > $(ECO2_TOP)/gds.log 2>&1 || { tail -n 30 $(ECO2_TOP)/gds.log; exit 1; }

.PHONY: eco2-patch eco2-route eco2-gds
eco2-patch: $(ECO2_TOP)/patch.lst
eco2-route: $(ECO2_TOP)/final.odb
eco2-gds: $(ECO2_TOP)/final.gds

# ----------------------------------------------------------------------------
# The new path at each grade, before and after
# ----------------------------------------------------------------------------
# Setup of read-data bit 1 at the slow corner and hold at the fast one, each
# corner in a session of its own, on the base and on the ECO top
ECO2_PATH := $(ECO2_TOP)/reports/path.txt
$(ECO2_PATH): $(ECO2_TOP)/final.odb $(ECO2_BASE)/final.odb $(call stamp,eco/eco2_path.tcl constraints/rdv_top.func.sdc constraints/grades.sdc)
	@mkdir -p $(@D); : > $@.tmp
	for grade in $(GRADES); do \
	    for corner in SS FF; do \
	        for level in base eco2; do \
	            dir=$$([ $$level = base ] && echo $(ECO2_BASE) || echo $(ECO2_TOP)); \
	            DESIGN=rdv_top GRADE=$$grade TIMING_CORNER=$$corner PATH_ODB=$$dir/final.odb PATH_SPEF=$$dir/final.spef \
	            PATH_LABEL=$$level PATH_REPORT=$(@D)/path_$${level}_$${grade}_$$corner.rpt \
	            $(PNR_PIN) $(PNR) -threads 2 -no_splash -exit eco/eco2_path.tcl > $(@D)/path_$${level}_$${grade}_$$corner.log 2>&1 \
	                || { tail -n 20 $(@D)/path_$${level}_$${grade}_$$corner.log; exit 1; }; \
	            grep '^path ' $(@D)/path_$${level}_$${grade}_$$corner.log >> $@.tmp || exit 1; \
	        done; \
	    done; \
	done
	mv $@.tmp $@; cat $@

.PHONY: eco2-path
eco2-path: $(ECO2_PATH)

# ----------------------------------------------------------------------------
# Sign-off settings
# ----------------------------------------------------------------------------
# The ECO top takes release 1.3's implementation settings without their
# files, and each grade's design file with the patched RTL; the committed
# copies must match what the generator writes.
.PHONY: eco2-settings check-eco2-settings
eco2-settings:
	$(PYTHON) eco/eco2_settings.py

check-eco2-settings:
	$(PYTHON) eco/eco2_settings.py --check

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# Release 1.3's layout, rebuilt by make from its own files, is the start
.PHONY: check-eco2-base
check-eco2-base: build/rdv_slice/final.gds build/rdv_top/final.gds
	grep -v '^#' eco/release_1.3.sha256 | sha256sum --check --strict -

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------
# One session a corner, as the release's top
$(ECO2_TOP)/rdv_top_%.lib: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef build/rdv_slice/rdv_slice_%.lib \
                           $(call stamp,flow/abstract.tcl constraints/rdv_top.func.sdc constraints/grades.sdc)
	DESIGN=rdv_top BUILD_DIR=$(ECO2_TOP) TIMING_CORNER=$* ABSTRACT_STAGE=final $(PNR_PIN) $(PNR) $(PNR_FLAGS) \
	    flow/abstract.tcl > $(ECO2_TOP)/abstract_$*.log 2>&1 || { tail -n 30 $(ECO2_TOP)/abstract_$*.log; exit 1; }

$(ECO2_TOP)/rdv_top.lef: $(ECO2_TOP)/rdv_top_SS.lib
	@test -f $@

.PHONY: eco2-views
eco2-views: $(ECO2_TOP)/rdv_top.lef $(ECO2_TOP)/rdv_top_SS.lib $(ECO2_TOP)/rdv_top_TT.lib $(ECO2_TOP)/rdv_top_FF.lib

# ----------------------------------------------------------------------------
# Project checks of the ECO top
# ----------------------------------------------------------------------------
# The release's own checks, on the ECO's routed top with release 1.3's slices
.PHONY: $(addprefix eco2-flat-timing-,$(GRADES)) eco2-scan-check-routed eco2-check-cells eco2-check-hold \
        $(addprefix eco2-check-clock-balance-,$(GRADES)) eco2-check-floorplan eco2-spare-report \
        $(addprefix eco2-check-port-budgets-,$(GRADES))

$(addprefix eco2-flat-timing-,$(GRADES)): eco2-flat-timing-%: $(ECO2_TOP)/final.odb build/rdv_slice/final.odb $(VIEW)
	GRADE=$* FLAT_DIR=$(ECO2_DIR)/flat/$* TOP_NETLIST=$(ECO2_TOP)/final.v TOP_SPEF=$(ECO2_TOP)/final.spef \
	    PNR="$(PNR)" scripts/flat_timing

eco2-scan-check-routed: build/rdv_slice/final.odb $(ECO2_TOP)/final.odb
	SLICE_NETLIST=build/rdv_slice/final.v TOP_NETLIST=$(ECO2_TOP)/final.v WORK_DIR=$(ECO2_DIR)/scan_routed \
	    SIM_SCAN=$(SCAN_SIM) SIM_THREADS=$(SCAN_THREADS) scripts/scan_shift_check

eco2-check-cells: $(ECO2_TOP)/synth/synth.v $(ECO2_TOP)/final.def
	@status=0; for file in $^; do scripts/check_cells --macro rdv_slice $$file || status=1; done; exit $$status

eco2-check-hold: $(ECO2_TOP)/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_hold_buffers rdv_top $<

$(addprefix eco2-check-clock-balance-,$(GRADES)): eco2-check-clock-balance-%: $(ECO2_TOP)/final.odb
	GRADE=$* PNR="$(PNR_PIN) $(PNR)" scripts/check_clock_balance $<

eco2-check-floorplan: $(ECO2_TOP)/final.def
	OPENROAD="$(OPENROAD)" scripts/check_floorplan rdv_top $<

$(addprefix eco2-check-port-budgets-,$(GRADES)): eco2-check-port-budgets-%: $(ECO2_TOP)/final.odb build/rdv_slice/final.odb
	TOP_BUILD_DIR=$(ECO2_TOP) PNR="$(PNR_PIN) $(PNR) -no_splash" scripts/check_port_budgets measure $* \
	    $(ECO2_DIR)/port_budgets/$*

# Function of the ECO design under the release's bench and mutants
.PHONY: bench-rdv_top_eco2 mutants-rdv_top_eco2
bench-rdv_top_eco2: $(ECO2_DIR)/rtl/applied $(VIEW)
	$(SIGNOFF) run signoff/rdv_top_eco2.toml --only lock,design,bench --out build/signoff/rdv_top_eco2.bench

mutants-rdv_top_eco2: $(ECO2_DIR)/rtl/applied $(VIEW)
	$(SIGNOFF) run signoff/rdv_top_eco2.toml --only lock,design,bench,mutants --out build/signoff/rdv_top_eco2.mutants

# Picture of the ECO's area: used spares, other spares, the changed nets and
# the read-data register
doc/images/rdv_top_eco2.png: $(ECO2_TOP)/final.def $(call stamp,eco/eco2_picture.tcl)
	DESIGN=rdv_top BUILD_DIR=$(ECO2_TOP) PICTURE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_splash eco/eco2_picture.tcl > $(ECO2_TOP)/picture.log 2>&1 || \
	    { tail -n 20 $(ECO2_TOP)/picture.log; exit 1; }

# The stage's own checks, each seen to refuse a damaged input
.PHONY: check-eco2-faults
check-eco2-faults: $(ECO2_TOP)/final.odb
	PNR="$(PNR_PIN) $(PNR)" tests/check_eco2_faults
