# ============================================================================
# eco.mk : patched RTL of revisions B and A1
# ============================================================================

# ----------------------------------------------------------------------------
# Revision B sources
# ----------------------------------------------------------------------------

ECO_REVB_DIR      = $(BUILD)/eco/revb
ECO_REVB_RTL      = $(ECO_REVB_DIR)/rtl
ECO_REVB_LIST     = $(ECO_REVB_RTL)/files.f
ECO_REVB_PATCHES := $(sort $(shell grep -l '^+++ b/rtl/' eco/revb/*.patch 2>/dev/null))
ECO_RTL_SOURCES   = $(wildcard rtl/*.sv)

# Only the patches of files under rtl/ apply here, because the copy holds
# rtl/ alone. The copy is made afresh each time, so a patch that no longer
# applies exactly (no fuzz, no reversed hunk) stops the build instead of
# landing half applied.
$(ECO_REVB_LIST): $(RTL_LIST) $(ECO_RTL_SOURCES) $(ECO_REVB_PATCHES) eco/eco.mk
	@rm -rf $(ECO_REVB_RTL)
	@mkdir -p $(ECO_REVB_DIR)
	@cp -r rtl $(ECO_REVB_RTL)
	@rm -f $(ECO_REVB_LIST)
	@for patch_file in $(ECO_REVB_PATCHES); do \
	    echo "eco: $$patch_file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        -d $(ECO_REVB_DIR) -i $(CURDIR)/$$patch_file > $(ECO_REVB_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_REVB_DIR)/patch.log; echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	@sed 's#^rtl/#$(ECO_REVB_RTL)/#' $(RTL_LIST) > $(ECO_REVB_LIST).part
	@mv $(ECO_REVB_LIST).part $(ECO_REVB_LIST)
	@echo "eco: revision B sources in $(ECO_REVB_RTL)"

# ----------------------------------------------------------------------------
# Revision A1 sources
# ----------------------------------------------------------------------------

# Revision A1 is revision A with the top's change alone, made in metal on
# revision A's spare cells. Its copy takes the same patch as revision B's.
ECO_REVA1_DIR     = $(BUILD)/eco/reva1
ECO_REVA1_RTL     = $(ECO_REVA1_DIR)/rtl
ECO_REVA1_LIST    = $(ECO_REVA1_RTL)/files.f
ECO_REVA1_PATCHES = eco/revb/pgp_status.patch

$(ECO_REVA1_LIST): $(RTL_LIST) $(ECO_RTL_SOURCES) $(ECO_REVA1_PATCHES) eco/eco.mk
	@rm -rf $(ECO_REVA1_RTL)
	@mkdir -p $(ECO_REVA1_DIR)
	@cp -r rtl $(ECO_REVA1_RTL)
	@rm -f $(ECO_REVA1_LIST)
	@for patch_file in $(ECO_REVA1_PATCHES); do \
	    echo "eco: $$patch_file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        -d $(ECO_REVA1_DIR) -i $(CURDIR)/$$patch_file > $(ECO_REVA1_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_REVA1_DIR)/patch.log; echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	@sed 's#^rtl/#$(ECO_REVA1_RTL)/#' $(RTL_LIST) > $(ECO_REVA1_LIST).part
	@mv $(ECO_REVA1_LIST).part $(ECO_REVA1_LIST)
	@echo "eco: revision A1 sources in $(ECO_REVA1_RTL)"

eco-rtl: $(ECO_REVB_LIST) $(ECO_REVA1_LIST)

.PHONY: eco-rtl

# ----------------------------------------------------------------------------
# Revision B testbench
# ----------------------------------------------------------------------------

ECO_REVB_TB         = $(ECO_REVB_DIR)/tb
ECO_REVB_TB_STAMP   = $(ECO_REVB_TB)/.applied
ECO_REVB_TB_PATCHES := $(sort $(shell grep -l '^+++ b/tb/' eco/revb/*.patch 2>/dev/null))
ECO_TB_SOURCES      = $(shell find tb -type f 2>/dev/null)

# The copy is made afresh with the same no-fuzz rule as the RTL copy, and
# the stamp is written only once every patch has applied.
$(ECO_REVB_TB_STAMP): $(ECO_TB_SOURCES) $(ECO_REVB_TB_PATCHES) eco/eco.mk
	@rm -rf $(ECO_REVB_TB) $(ECO_REVB_DIR)/tb-patch
	@mkdir -p $(ECO_REVB_DIR)/tb-patch
	@cp -r tb $(ECO_REVB_DIR)/tb-patch/tb
	@for patch_file in $(ECO_REVB_TB_PATCHES); do \
	    echo "eco: $$patch_file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	        -d $(ECO_REVB_DIR)/tb-patch -i $(CURDIR)/$$patch_file > $(ECO_REVB_DIR)/tb-patch.log 2>&1 \
	        || { cat $(ECO_REVB_DIR)/tb-patch.log; rm -rf $(ECO_REVB_DIR)/tb-patch; \
	             echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	@mv $(ECO_REVB_DIR)/tb-patch/tb $(ECO_REVB_TB)
	@rmdir $(ECO_REVB_DIR)/tb-patch
	@touch $(ECO_REVB_TB_STAMP)
	@echo "eco: revision B testbench in $(ECO_REVB_TB)"

eco-tb: $(ECO_REVB_TB_STAMP)

.PHONY: eco-tb
include eco/layout.mk
include eco/metal.mk
include eco/cases.mk
