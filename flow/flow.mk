# ============================================================================
# flow.mk  Layout stages of both levels, slice through GDS
# ============================================================================
# PNR, from tools/tools.mk, takes OpenROAD's command line.

PNR_FLAGS ?= -threads 8 -no_splash -exit
PNR_CPUS  ?= 4-11
PNR_PIN   ?= taskset -c $(PNR_CPUS)
OPENROAD  ?= openroad

LAYOUT_COMMON := flow/settings.tcl flow/load.tcl
LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch spares detail_place
ROUTE_STAGES  := cts hold shift_hold global_route fill detail_route final
PYTHON_EXE    ?= python3
VIEW_LEF_LIST := build/view/lef.list

# run_stage DESIGN SCRIPT: one stage, its log beside its database
define run_stage
	@mkdir -p build/$(1)
	DESIGN=$(1) $(PNR_PIN) $(PNR) $(PNR_FLAGS) flow/$(2).tcl > build/$(1)/$(2).log 2>&1 || \
	    { tail -n 30 build/$(1)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages, one database each
# ----------------------------------------------------------------------------
# The netlist counts by content too, so a synthesis that gives the same
# netlist redoes no layout.
build/%/floorplan.odb: $(call stamp,build/%/synth/synth.v constraints/%.func.sdc constraints/grades.sdc flow/floorplan.tcl $(LAYOUT_COMMON))
	$(call run_stage,$*,floorplan)

build/%/pdn.odb: build/%/floorplan.odb $(call stamp,flow/pdn.tcl)
	$(call run_stage,$*,pdn)

build/%/scan_swap.odb: build/%/pdn.odb $(call stamp,flow/scan_swap.tcl)
	$(call run_stage,$*,scan_swap)

build/%/global_place.odb: build/%/scan_swap.odb $(call stamp,flow/global_place.tcl)
	$(call run_stage,$*,global_place)

build/%/scan_stitch.odb: build/%/global_place.odb $(call stamp,flow/scan_stitch.tcl)
	$(call run_stage,$*,scan_stitch)

build/%/spares.odb: build/%/scan_stitch.odb $(call stamp,flow/spares.tcl)
	$(call run_stage,$*,spares)

build/%/detail_place.odb: build/%/spares.odb $(call stamp,flow/detail_place.tcl flow/reset_net.tcl)
	$(call run_stage,$*,detail_place)

# Routing stages of either level.  Fill goes in ahead of detailed routing,
# since the decap cells carry M1 obstructions.
build/%/cts.odb: build/%/detail_place.odb $(call stamp,flow/cts.tcl flow/report.tcl)
	$(call run_stage,$*,cts)

build/%/hold.odb: build/%/cts.odb $(call stamp,flow/hold.tcl flow/report.tcl)
	$(call run_stage,$*,hold)

build/%/shift_hold.odb: build/%/hold.odb $(call stamp,flow/shift_hold.tcl flow/report.tcl constraints/%.shift.sdc)
	$(call run_stage,$*,shift_hold)

build/%/global_route.odb: build/%/shift_hold.odb $(call stamp,flow/global_route.tcl flow/report.tcl)
	$(call run_stage,$*,global_route)

build/%/fill.odb: build/%/global_route.odb $(call stamp,flow/fill.tcl)
	$(call run_stage,$*,fill)

build/%/detail_route.odb: build/%/fill.odb $(call stamp,flow/detail_route.tcl)
	$(call run_stage,$*,detail_route)

build/%/final.odb: build/%/detail_route.odb $(call stamp,flow/final.tcl flow/report.tcl)
	$(call run_stage,$*,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
CELL_GDS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

build/rdv_slice/final.gds: build/rdv_slice/final.def $(call stamp,scripts/gds_merge.py)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lef-list $(VIEW_LEF_LIST) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $@ > build/rdv_slice/gds.log 2>&1 || \
	    { tail -n 30 build/rdv_slice/gds.log; exit 1; }

# Every u_slice instance takes the routed slice's own layout in place of
# its abstract.
build/rdv_top/final.gds: build/rdv_top/final.def build/rdv_slice/final.gds build/rdv_slice/rdv_slice.lef \
                         $(call stamp,scripts/gds_merge.py)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lef-list $(VIEW_LEF_LIST) --lef build/rdv_slice/rdv_slice.lef \
	    --platform $(FLOW_HOME)/platforms/asap7 $(addprefix --gds ,$(CELL_GDS)) --gds build/rdv_slice/final.gds \
	    --out $@ > build/rdv_top/gds.log 2>&1 || \
	    { tail -n 30 build/rdv_top/gds.log; exit 1; }

# Every stage writes its DEF beside its database.
build/%.def: build/%.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Abstracts and timing models
# ----------------------------------------------------------------------------
# One session a corner writes each level's Liberty, and the SS session its
# LEF too.  The top's model of a corner is timed on the slice's model of the
# same corner.
#
# The top places and routes the slice as a block from the abstract of the
# routed slice, timed on its extracted wires; ABSTRACT_STAGE=detail_place
# starts the top before the slice is routed.  The top's own views are
# always written from its routed layout.
ABSTRACT_STAGE ?= final
ABSTRACT_INPUTS := build/rdv_slice/$(ABSTRACT_STAGE).odb $(if $(filter final,$(ABSTRACT_STAGE)),build/rdv_slice/final.spef)

build/%/final.spef: build/%/final.odb
	@test -f $@

# level_views LEVEL STAGE INPUTS
define level_views
build/$(1)/$(1)_%.lib: $(3) $$(call stamp,flow/abstract.tcl constraints/$(1).func.sdc constraints/grades.sdc)
	DESIGN=$(1) TIMING_CORNER=$$* ABSTRACT_STAGE=$(2) $$(PNR_PIN) $$(PNR) $$(PNR_FLAGS) flow/abstract.tcl \
	    > build/$(1)/abstract_$$*.log 2>&1 || \
	    { tail -n 30 build/$(1)/abstract_$$*.log; exit 1; }

build/$(1)/$(1).lef: build/$(1)/$(1)_SS.lib
	@test -f $$@
endef

$(eval $(call level_views,rdv_slice,$(ABSTRACT_STAGE),$(ABSTRACT_INPUTS)))
$(eval $(call level_views,rdv_top,final,build/rdv_top/final.odb build/rdv_top/final.spef build/rdv_slice/rdv_slice_%.lib))

.PHONY: slice-views top-views
slice-views: build/rdv_slice/rdv_slice.lef build/rdv_slice/rdv_slice_SS.lib build/rdv_slice/rdv_slice_TT.lib build/rdv_slice/rdv_slice_FF.lib
top-views: build/rdv_top/rdv_top.lef build/rdv_top/rdv_top_SS.lib build/rdv_top/rdv_top_TT.lib build/rdv_top/rdv_top_FF.lib

build/rdv_top/floorplan.odb: build/rdv_slice/rdv_slice.lef build/rdv_slice/rdv_slice_SS.lib
build/rdv_top/cts.odb: build/rdv_slice/rdv_slice_FF.lib

.SECONDARY: $(foreach level,rdv_slice rdv_top,$(foreach stage,$(LAYOUT_STAGES) $(ROUTE_STAGES),build/$(level)/$(stage).odb))

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------
doc/images/%_placed.png: build/%/detail_place.def $(call stamp,flow/picture.tcl)
	DESIGN=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > build/$*/picture.log 2>&1 || { tail -n 20 build/$*/picture.log; exit 1; }

doc/images/%_routed.png: build/%/final.def $(call stamp,flow/picture.tcl)
	DESIGN=$* PICTURE_STAGE=final PICTURE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > build/$*/picture_routed.log 2>&1 || \
	    { tail -n 20 build/$*/picture_routed.log; exit 1; }

# Routed level with its spare cells (first colour) and registers (second)
doc/images/%_spares.png: build/%/final.def $(call stamp,flow/spare_picture.tcl)
	DESIGN=$* PICTURE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_splash flow/spare_picture.tcl > build/$*/picture_spares.log 2>&1 || \
	    { tail -n 20 build/$*/picture_spares.log; exit 1; }

check-cells-routed: build/rdv_slice/final.def
	scripts/check_cells $(SLICE_MACROS) $< > build/rdv_slice/reports/final_check_cells.txt; \
	    status=$$?; cat build/rdv_slice/reports/final_check_cells.txt; exit $$status

check-cells-routed-top: build/rdv_top/final.def
	scripts/check_cells --macro rdv_slice $< > build/rdv_top/reports/final_check_cells.txt; \
	    status=$$?; cat build/rdv_top/reports/final_check_cells.txt; exit $$status

check-placed-%: build/%/global_place.odb $(call stamp,flow/check_placed.tcl)
	DESIGN=$* $(PNR_PIN) $(PNR) $(PNR_FLAGS) flow/check_placed.tcl > build/$*/check_placed.log 2>&1; \
	    status=$$?; grep -E '^(checked|FAIL|PASS|unmatched|unconstrained|supply)' build/$*/check_placed.log; exit $$status

check-floorplan-%: build/%/detail_place.def
	OPENROAD="$(OPENROAD)" scripts/check_floorplan $*

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
.PHONY: place-slice place-top place pictures check-floorplan route-slice gds-slice check-cells-routed \
        route-top gds-top check-cells-routed-top
place-slice: build/rdv_slice/detail_place.odb
place-top: build/rdv_top/detail_place.odb
place: place-slice place-top
pictures: doc/images/rdv_slice_placed.png doc/images/rdv_top_placed.png doc/images/rdv_slice_spares.png doc/images/rdv_top_spares.png
check-floorplan: check-floorplan-rdv_slice check-floorplan-rdv_top
route-slice: build/rdv_slice/final.odb
gds-slice: build/rdv_slice/final.gds
route-top: build/rdv_top/final.odb
gds-top: build/rdv_top/final.gds
