# ============================================================================
# eco.mk : patched RTL of revision B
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

eco-rtl: $(ECO_REVB_LIST)

.PHONY: eco-rtl
