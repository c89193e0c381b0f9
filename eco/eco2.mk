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
