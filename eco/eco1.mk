# ============================================================================
# eco1.mk  Saturating-counter ECO on the routed top of release 1.1
# ============================================================================

ECO1_DIR := build/eco1

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The release RTL stays as it is: the patch is applied to a copy, and fails
# the build if it no longer applies.
ECO1_RTL := $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(TOP_RTL))

$(ECO1_DIR)/rtl/applied: $(call stamp,$(TOP_RTL) eco/eco1.patch)
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)/rtl
	cp $(TOP_RTL) $(ECO1_DIR)/rtl/
	patch -d $(ECO1_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/eco1.patch
	touch $@

$(ECO1_RTL): $(ECO1_DIR)/rtl/applied
	@test -f $@

.PHONY: eco1-rtl
eco1-rtl: $(ECO1_DIR)/rtl/applied

# ----------------------------------------------------------------------------
# Functional patch of the clock-gate enables
# ----------------------------------------------------------------------------
# The patched RTL is synthesized by the top's frozen script (tools/), and
# eco_patch.py takes the enable cones from that netlist into the routed top.
ECO1_TOP    := $(ECO1_DIR)/rdv_top
ECO1_TARGET := u_counters.g_word[[]*[]].u_*_gate.u_icg/ENA

$(ECO1_TOP)/patch.lst: $(ECO1_TOP)/synth/synth.v build/rdv_top/final.odb build/rdv_slice/rdv_slice_SS.lib $(VIEW) \
                       $(call stamp,eco/eco_patch.py)
	$(PYTHON) eco/eco_patch.py --liberty 'build/view/lib/SS/*.lib' build/rdv_slice/rdv_slice_SS.lib \
	    --base build/rdv_top/final.v --base-def build/rdv_top/final.def --new $< \
	    --target '$(ECO1_TARGET)' --out $(ECO1_TOP)/patch.json > $(ECO1_TOP)/patch.txt
	cat $(ECO1_TOP)/patch.txt

# ----------------------------------------------------------------------------
# ECO stage on the routed top
# ----------------------------------------------------------------------------
$(ECO1_TOP)/final.odb: $(ECO1_TOP)/patch.lst build/rdv_top/final.odb build/rdv_top/final.spef \
                       $(call stamp,eco/eco1_route.tcl flow/report.tcl $(LAYOUT_COMMON))
	DESIGN=rdv_top BUILD_DIR=$(ECO1_TOP) ECO_BASE_ODB=build/rdv_top/final.odb ECO_BASE_SPEF=build/rdv_top/final.spef \
	    ECO_PATCH=$< $(PNR_PIN) $(PNR) $(PNR_FLAGS) eco/eco1_route.tcl > $(ECO1_TOP)/eco1_route.log 2>&1 || \
	    { tail -n 30 $(ECO1_TOP)/eco1_route.log; exit 1; }
	@grep -E '^(before|after) |^fill cells|^nets routed|^repair' $(ECO1_TOP)/eco1_route.log

$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef: $(ECO1_TOP)/final.odb
	@test -f $@

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def build/rdv_slice/final.gds build/rdv_slice/rdv_slice.lef \
                       $(call stamp,scripts/gds_merge.py)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lef-list $(VIEW_LEF_LIST) --lef build/rdv_slice/rdv_slice.lef \
	    --platform $(FLOW_HOME)/platforms/asap7 $(addprefix --gds ,$(CELL_GDS)) --gds build/rdv_slice/final.gds \
	    --out $@ > $(ECO1_TOP)/gds.log 2>&1 || \
	    { tail -n 30 $(ECO1_TOP)/gds.log; exit 1; }

# Views of the ECO top, one session a corner, as the release's top
$(ECO1_TOP)/rdv_top_%.lib: $(ECO1_TOP)/final.odb $(ECO1_TOP)/final.spef build/rdv_slice/rdv_slice_%.lib \
                           $(call stamp,flow/abstract.tcl constraints/rdv_top.func.sdc constraints/grades.sdc)
	DESIGN=rdv_top BUILD_DIR=$(ECO1_TOP) TIMING_CORNER=$* ABSTRACT_STAGE=final $(PNR_PIN) $(PNR) $(PNR_FLAGS) \
	    flow/abstract.tcl > $(ECO1_TOP)/abstract_$*.log 2>&1 || { tail -n 30 $(ECO1_TOP)/abstract_$*.log; exit 1; }

$(ECO1_TOP)/rdv_top.lef: $(ECO1_TOP)/rdv_top_SS.lib
	@test -f $@

.PHONY: eco1-patch eco1-route eco1-gds eco1-views
eco1-patch: $(ECO1_TOP)/patch.lst
eco1-route: $(ECO1_TOP)/final.odb
eco1-gds: $(ECO1_TOP)/final.gds
eco1-views: $(ECO1_TOP)/rdv_top.lef $(ECO1_TOP)/rdv_top_SS.lib $(ECO1_TOP)/rdv_top_TT.lib $(ECO1_TOP)/rdv_top_FF.lib

# Setup and hold of the counters' clock-gate enables before and after the
# ECO, at each grade
ECO1_ENABLES := $(ECO1_TOP)/reports/enables.txt
$(ECO1_ENABLES): $(ECO1_TOP)/final.odb build/rdv_top/final.odb $(call stamp,eco/eco1_enables.tcl)
	@mkdir -p $(@D); : > $@.tmp
	for grade in $(GRADES); do \
	    for level in build/rdv_top $(ECO1_TOP); do \
	        DESIGN=rdv_top GRADE=$$grade ENABLES_ODB=$$level/final.odb ENABLES_SPEF=$$level/final.spef \
	        ENABLES_LABEL=$$level $(PNR_PIN) $(PNR) -threads 2 -no_splash -exit eco/eco1_enables.tcl \
	            > $(@D)/enables_$$grade.log 2>&1 || { tail -n 20 $(@D)/enables_$$grade.log; exit 1; }; \
	        grep '^enables' $(@D)/enables_$$grade.log >> $@.tmp || exit 1; \
	    done; \
	done
	mv $@.tmp $@; cat $@

.PHONY: eco1-enables
eco1-enables: $(ECO1_ENABLES)

# ----------------------------------------------------------------------------
# Sign-off settings
# ----------------------------------------------------------------------------
# The ECO top shares the released top's implementation settings but not its
# files, so its configurations include this copy without the [files] table.
ECO1_IMPL := signoff/rdv_top_eco1.impl.toml
.PHONY: eco1-impl check-eco1-impl
eco1-impl:
	$(PYTHON) eco/impl_without_files.py signoff/rdv_top.impl.toml > $(ECO1_IMPL)

check-eco1-impl:
	$(PYTHON) eco/impl_without_files.py signoff/rdv_top.impl.toml | diff - $(ECO1_IMPL)

# ----------------------------------------------------------------------------
# Project checks of the ECO top
# ----------------------------------------------------------------------------
# The release's checks, on the ECO's routed top with the routed slices
.PHONY: eco1-checks $(addprefix eco1-flat-timing-,$(GRADES)) eco1-scan-check-routed eco1-check-cells \
        eco1-check-hold $(addprefix eco1-check-clock-balance-,$(GRADES)) eco1-check-dropin \
        eco1-check-floorplan eco1-reset-xcheck eco1-latency
eco1-checks: $(addprefix eco1-flat-timing-,$(GRADES)) eco1-scan-check-routed eco1-check-cells eco1-check-hold \
             $(addprefix eco1-check-clock-balance-,$(GRADES)) eco1-check-dropin eco1-check-floorplan \
             eco1-reset-xcheck eco1-latency

$(addprefix eco1-flat-timing-,$(GRADES)): eco1-flat-timing-%: $(ECO1_TOP)/final.odb build/rdv_slice/final.odb $(VIEW)
	GRADE=$* FLAT_DIR=$(ECO1_DIR)/flat/$* TOP_NETLIST=$(ECO1_TOP)/final.v TOP_SPEF=$(ECO1_TOP)/final.spef \
	    PNR="$(PNR)" scripts/flat_timing

eco1-scan-check-routed: build/rdv_slice/final.odb $(ECO1_TOP)/final.odb
	SLICE_NETLIST=build/rdv_slice/final.v TOP_NETLIST=$(ECO1_TOP)/final.v WORK_DIR=$(ECO1_DIR)/scan_routed \
	    SIM_SCAN=$(SCAN_SIM) SIM_THREADS=$(SCAN_THREADS) scripts/scan_shift_check

eco1-check-cells: $(ECO1_TOP)/synth/synth.v $(ECO1_TOP)/final.def
	@status=0; for file in $^; do scripts/check_cells --macro rdv_slice $$file || status=1; done; exit $$status

eco1-check-hold: $(ECO1_TOP)/final.odb
	PNR="$(PNR_PIN) $(PNR)" scripts/check_hold_buffers rdv_top $<

$(addprefix eco1-check-clock-balance-,$(GRADES)): eco1-check-clock-balance-%: $(ECO1_TOP)/final.odb
	GRADE=$* PNR="$(PNR_PIN) $(PNR)" scripts/check_clock_balance $<

eco1-check-dropin: $(ECO1_TOP)/final.def
	$(PYTHON) scripts/pin_table.py check --def $< --table doc/pins/rdv_top_release_1.0.txt

eco1-check-floorplan: $(ECO1_TOP)/final.def
	OPENROAD="$(OPENROAD)" scripts/check_floorplan rdv_top $<

eco1-reset-xcheck: $(ECO1_DIR)/rtl/applied
	RTL_DIR=$(ECO1_DIR)/rtl WORK_DIR=$(ECO1_DIR)/reset_xcheck scripts/reset_xcheck

eco1-latency: $(ECO1_DIR)/rtl/applied
	RTL_DIR=$(ECO1_DIR)/rtl WORK_DIR=$(ECO1_DIR)/latency scripts/check_latency

# Release 1.1's layout, rebuilt by make from its own files, is the ECO's start
.PHONY: check-eco1-base
check-eco1-base: build/rdv_slice/final.gds build/rdv_top/final.gds
	grep -v '^#' eco/release_1.1.sha256 | sha256sum --check --strict -

# ----------------------------------------------------------------------------
# Function of the ECO design
# ----------------------------------------------------------------------------
.PHONY: bench-rdv_top_eco1 mutants-rdv_top_eco1
bench-rdv_top_eco1: $(ECO1_DIR)/rtl/applied $(VIEW)
	$(SIGNOFF) run signoff/rdv_top_eco1.toml --only lock,design,bench --out build/signoff/rdv_top_eco1.bench

mutants-rdv_top_eco1: $(ECO1_DIR)/rtl/applied $(VIEW)
	$(SIGNOFF) run signoff/rdv_top_eco1.toml --only lock,design,bench,mutants --out build/signoff/rdv_top_eco1.mutants

# Picture of the new cells (first colour) and the counters' clock gates
doc/images/rdv_top_eco1_cells.png: $(ECO1_TOP)/final.def $(call stamp,eco/eco1_picture.tcl)
	DESIGN=rdv_top BUILD_DIR=$(ECO1_TOP) PICTURE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_splash eco/eco1_picture.tcl > $(ECO1_TOP)/picture.log 2>&1 || \
	    { tail -n 20 $(ECO1_TOP)/picture.log; exit 1; }

# The routed ECO netlist gives every counter clock-gate enable exactly the
# function that synthesis of the patched RTL gives it.
.PHONY: check-eco1-function
check-eco1-function: $(ECO1_TOP)/final.odb $(ECO1_TOP)/synth/synth.v build/rdv_slice/rdv_slice_SS.lib
	$(PYTHON) eco/eco_patch.py --liberty 'build/view/lib/SS/*.lib' build/rdv_slice/rdv_slice_SS.lib \
	    --new $(ECO1_TOP)/synth/synth.v --target '$(ECO1_TARGET)' --verify $(ECO1_TOP)/final.v

# Sites under fill within 5 um of the counters' clock gates in release 1.1
.PHONY: eco1-free-sites
eco1-free-sites: build/rdv_top/final.def
	$(PYTHON) eco/free_sites.py --def $< --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
	    --near 'u_counters.g_word[[]*[]].u_*_gate.u_icg' --radius 5
