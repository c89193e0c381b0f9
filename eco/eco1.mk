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
