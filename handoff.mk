# ============================================================================
# handoff.mk : hand-off views of every revision and pin tables
# ============================================================================

# The hand-off takes every layout as it stands in its build folder and
# rebuilds none, so make final, or the revision's ECO, comes first.

HANDOFF           = $(BUILD)/handoff
HANDOFF_WORK      = $(BUILD)/handoff/work
HANDOFF_REVISIONS = revA revA1 revB
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift
HANDOFF_INPUT     = $(CURDIR)/$(BUILD)

# ----------------------------------------------------------------------------
# Sources of each revision
# ----------------------------------------------------------------------------

# pgp_dim is the same in every revision, and revision A1 changes the top alone
HANDOFF_SOURCE_revA_pgp_dim = $(HANDOFF_INPUT)/pgp_dim
HANDOFF_SOURCE_revA_pgp_buf = $(HANDOFF_INPUT)/pgp_buf
HANDOFF_SOURCE_revA_pgp_top = $(HANDOFF_INPUT)/pgp_top
HANDOFF_SOURCE_revA1_pgp_dim = $(HANDOFF_INPUT)/pgp_dim
HANDOFF_SOURCE_revA1_pgp_buf = $(HANDOFF_INPUT)/pgp_buf
HANDOFF_SOURCE_revA1_pgp_top = $(HANDOFF_INPUT)/eco/pgp_top-reva1
HANDOFF_SOURCE_revB_pgp_dim = $(HANDOFF_INPUT)/pgp_dim
HANDOFF_SOURCE_revB_pgp_buf = $(HANDOFF_INPUT)/eco/pgp_buf-eco1
HANDOFF_SOURCE_revB_pgp_top = $(HANDOFF_INPUT)/eco/pgp_top-revb

# Inputs are named by their full path, which no layout rule matches, so a
# missing one ends here instead of starting a layout
$(HANDOFF_INPUT)/%:
	@echo "handoff: missing input $@"
	@exit 1

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# handoff_env REV,LEVEL
handoff_env = LEVEL=$(2) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2) \
              HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(2) BUILD_ROOT=$(CURDIR)/$(BUILD) THREADS=$(THREADS) \
              SDC_FUNC=$(CURDIR)/constraints/$(2)_func.sdc \
              HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)_$(2)) \
              HANDOFF_BLOCKS="$(if $(filter pgp_top,$(2)),$(foreach block,$(PARTITIONS),$(block) $(CURDIR)/$(HANDOFF)/$(1)/$(block)))"

# handoff_session REV,LEVEL,LOG,SCRIPT,SETTINGS
define handoff_session
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	@$(call handoff_env,$(1),$(2)) $(5) $(PNR_RUN) $(4) > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# handoff_level REV,LEVEL
define handoff_level
HANDOFF_BLOCK_VIEWS_$(1)_$(2) = $(if $(filter pgp_top,$(2)),$(foreach block,$(PARTITIONS), \
                            $(HANDOFF)/$(1)/$(block)/$(block).lef \
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(block)/$(block)_$(corner).lib)))
HANDOFF_VIEWS_$(1)_$(2) = $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).v \
                          $(HANDOFF)/$(1)/$(2)/$(2).lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib \
                                                              $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
                          $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc)
HANDOFF_CHECKS_$(1)_$(2) = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/reports/$(2)_$(mode)_sdc.txt)

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_SOURCE_$(1)_$(2))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_SOURCE_$(1)_$(2))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# parasitics extracted again, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef): \
  $(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF_SOURCE_$(1)_$(2))/6_final.odb flow/stages/handoff_spef.tcl
	$$(call handoff_session,$(1),$(2),$(2)_spef_$$*,flow/stages/handoff_spef.tcl,CORNER=$$*)
	@echo "handoff: $$@"

# constraints written by the timer, budgets resolved
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc): \
  $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: constraints/$(2)_%.sdc $(HANDOFF_SOURCE_$(1)_$(2))/6_final.odb \
  $(HANDOFF_SOURCE_$(1)_$(2))/6_final.spef $$(HANDOFF_BLOCK_VIEWS_$(1)_$(2)) flow/stages/handoff_sdc.tcl
	$$(call handoff_session,$(1),$(2),$(2)_sdc_$$*,flow/stages/handoff_sdc.tcl, \
	    HANDOFF_MODE=$$* HANDOFF_SDC_IN=$(CURDIR)/$$< HANDOFF_SDC_OUT=$(CURDIR)/$$@)
	@echo "handoff: $$@"

# the hand-off constraints read back with the hand-off netlist and
# parasitics, beside the project's own with the helper
$(HANDOFF)/$(1)/reports/$(2)_%_sdc.txt: $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc $(HANDOFF)/$(1)/$(2)/$(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
  $$(HANDOFF_BLOCK_VIEWS_$(1)_$(2)) flow/stages/handoff_timing.tcl scripts/check_handoff_sdc.py
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),$(2)_$$*_reference,flow/stages/handoff_timing.tcl, \
	    HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/$(2) HANDOFF_SDC=$(CURDIR)/constraints/$(2)_$$*.sdc \
	    HANDOFF_REFERENCE=1 HANDOFF_METRICS=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)_$$*_reference.txt)
	$$(call handoff_session,$(1),$(2),$(2)_$$*_handoff,flow/stages/handoff_timing.tcl, \
	    HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/$(2) HANDOFF_SDC=$(CURDIR)/$$< \
	    HANDOFF_METRICS=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)_$$*_handoff.txt)
	@$(PY) scripts/check_handoff_sdc.py --sdc $$< \
	    --reference $(HANDOFF_WORK)/$(1)/$(2)_$$*_reference.txt \
	    --handoff $(HANDOFF_WORK)/$(1)/$(2)_$$*_handoff.txt --report $$@.part > /dev/null \
	    || { cat $$@.part; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
	@tail -n 1 $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS), \
  $(eval $(call handoff_level,$(revision),$(level)))))

# ----------------------------------------------------------------------------
# LEF and Liberty
# ----------------------------------------------------------------------------

# The partitions' views are copies. The top has none in its build folder, so
# they are written here, the Liberty views from the partitions' own.
define handoff_partition_views
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF_SOURCE_$(1)_$(2))/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_SOURCE_$(1)_$(2))/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_top_views
$(HANDOFF)/$(1)/pgp_top/pgp_top.lef: $(HANDOFF_SOURCE_$(1)_pgp_top)/6_final.odb \
  $(HANDOFF_SOURCE_$(1)_pgp_top)/6_final.def flow/stages/handoff_views.tcl
	$$(call handoff_session,$(1),pgp_top,pgp_top_lef,flow/stages/handoff_views.tcl,)
	@echo "handoff: $$@"

$(HANDOFF)/$(1)/pgp_top/pgp_top_%.lib: $(HANDOFF_SOURCE_$(1)_pgp_top)/6_final.odb \
  $(HANDOFF_SOURCE_$(1)_pgp_top)/6_final.spef constraints/pgp_top_func.sdc \
  $$(HANDOFF_BLOCK_VIEWS_$(1)_pgp_top) flow/stages/handoff_views.tcl
	$$(call handoff_session,$(1),pgp_top,pgp_top_lib_$$*,flow/stages/handoff_views.tcl,CORNER=$$*)
	@echo "handoff: $$@"
endef

$(foreach revision,$(HANDOFF_REVISIONS), \
  $(foreach level,$(PARTITIONS),$(eval $(call handoff_partition_views,$(revision),$(level)))) \
  $(eval $(call handoff_top_views,$(revision))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

define handoff_revision
handoff-$(1): $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(1)_$(level)) $(HANDOFF_CHECKS_$(1)_$(level)))
	@echo "handoff: $(HANDOFF)/$(1) complete"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ----------------------------------------------------------------------------
# Bad constraints case
# ----------------------------------------------------------------------------

# The hand-off constraints of pgp_dim with the input delays of key_in[5]
# removed must fail the check against revision A's views
HANDOFF_BAD_SDC = tests/cases/bad_handoff_sdc/pgp_dim_func.sdc

handoff-sdc-case: $(HANDOFF)/revA/reports/pgp_dim_func_sdc.txt
	$(call handoff_session,revA,pgp_dim,bad_handoff_sdc,flow/stages/handoff_timing.tcl, \
	    HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF)/revA/pgp_dim HANDOFF_SDC=$(CURDIR)/$(HANDOFF_BAD_SDC) \
	    HANDOFF_METRICS=$(CURDIR)/$(HANDOFF_WORK)/revA/bad_handoff_sdc.txt)
	@if $(PY) scripts/check_handoff_sdc.py --sdc $(HANDOFF_BAD_SDC) \
	        --reference $(HANDOFF_WORK)/revA/pgp_dim_func_reference.txt \
	        --handoff $(HANDOFF_WORK)/revA/bad_handoff_sdc.txt \
	        --report $(HANDOFF_WORK)/revA/bad_handoff_sdc_report.txt > $(HANDOFF_WORK)/bad_handoff_sdc.log 2>&1; then \
	    cat $(HANDOFF_WORK)/bad_handoff_sdc.log; echo "handoff-sdc-case: the bad constraints case passed"; exit 1; \
	fi
	@grep "^fault" $(HANDOFF_WORK)/bad_handoff_sdc.log
	@echo "handoff-sdc-case: the bad constraints case failed, as it must"

.PHONY: handoff-sdc-case

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------

pin-tables:
	@for level in $(LEVELS); do \
	    $(PY) scripts/pin_order.py $$level $(BUILD)/$$level/6_final.def --out doc/pins/$$level.rst || exit 1; \
	done

.PHONY: pin-tables
