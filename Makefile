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

.PHONY: mutants mutants-rdv_slice mutants-rdv_top
mutants: mutants-rdv_top
$(addprefix mutants-,$(LEVELS)): mutants-%: $(VIEW)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.mutants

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
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "ci view synth place route-slice gds-slice pictures check-floorplan bench mutants early equiv model"
