# ============================================================================
# Makefile : build, check and sign-off targets of the slice
# ============================================================================

LEVELS     = pgp_dim pgp_buf pgp_top
PARTITIONS = pgp_dim pgp_buf
THREADS   ?= 4
BUILD      = build
RTL_LIST   = rtl/files.f

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB      = $(KIT_LIB_DIR)/fakeram_256x128.lib

# Cell libraries of one corner (SS, TT or FF) for the thresholds in VTS
VTS      ?= RVT LVT SLVT
kit_libs  = $(foreach vt,$(VTS), \
              $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS   = $(call kit_libs,SS)
TT_LIBS   = $(call kit_libs,TT)
FF_LIBS   = $(call kit_libs,FF)

# Port budgets in the constraints count from the mean clock arrival, by the
# sign-off's own helper
SDC_HELPER_DIR = /opt/signoff

# The kit's usual bars, and the flops that have no scan twin (DFFHQx4,
# DFFLQx4), so that every register can be swapped for a scan flop in layout
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Stages redone by content
# ----------------------------------------------------------------------------

# Each stage output depends on a stamp file, build/LEVEL/STAGE.stamp, whose
# rule runs on every call (FORCE) and lists the hash of each input file and
# the settings of the stage. scripts/stamp.py rewrites the stamp only when
# that list changes, so the stage is redone when an input's content changes,
# and not when a new checkout gives the same files new dates. A stamp rule
# names every file and setting that its stage reads:
#
#   $(BUILD)/%/2_floorplan.stamp: FORCE
#   	@$(STAMP) $@ $(BUILD)/$*/1_synth.v flow/$*.tcl flow/stages/floorplan.tcl \
#   	    --set "pnr=$(PNR_VERSION)"
#   $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
#   	...
#
# @LIST names a file list and every file in it. The stamp shows which inputs
# a stage was built from.
STAMP = $(PY) scripts/stamp.py

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Tools and layout stages
# ----------------------------------------------------------------------------

include tools/tools.mk
-include flow/flow.mk

# Stage outputs stay when a later stage fails
.SECONDARY:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

.PHONY: synth $(addprefix synth-,$(LEVELS))

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

# The placed DEF where CI places the level, else the synthesized netlist
EARLY_pgp_buf = $(BUILD)/pgp_buf/4_place_global.def
EARLY_pgp_dim = $(BUILD)/pgp_dim/1_synth.v
EARLY_pgp_top = $(BUILD)/pgp_top/1_synth.v

# Configurations of the levels, signoff/LEVEL.toml
SIGNOFF_CONFIGS ?= signoff

early: $(addprefix early-,$(LEVELS))

# The top's partitions route only later, so its early run reads them as
# black boxes with their RTL ports
EARLY_CONFIG_pgp_buf = $(SIGNOFF_CONFIGS)/pgp_buf.toml
EARLY_CONFIG_pgp_dim = $(SIGNOFF_CONFIGS)/pgp_dim.toml
EARLY_CONFIG_pgp_top = $(SIGNOFF_CONFIGS)/pgp_top-early.toml

$(addprefix early-,$(LEVELS)): early-%:
	@$(MAKE) --no-print-directory $(EARLY_$*)
	signoff run $(EARLY_CONFIG_$*) -j $(THREADS) --early $(EARLY_$*) --out $(BUILD)/$*/signoff_early

.PHONY: early $(addprefix early-,$(LEVELS))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Synthesis of every level, the reset reach, reset edge and register
# handshake checks of the top, the buffer partition through global placement with its checks,
# equivalence of that netlist, early sign-off of every level and the
# floorplan check. Keep-outs are judged on the legal placement, since
# global placement still lets cells overlap the SRAM halos. Steps run in
# this order, so that the first failure stops the run.
ci-flow:
	@$(MAKE) --no-print-directory synth
	@$(MAKE) --no-print-directory check-reset-reach
	@$(MAKE) --no-print-directory check-reset-edges
	@$(MAKE) --no-print-directory check-handshake
	@$(MAKE) --no-print-directory $(BUILD)/pgp_buf/4_place_global.def
	@$(MAKE) --no-print-directory check-placed-pgp_buf
	@$(MAKE) --no-print-directory eq-placed-pgp_buf
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory $(BUILD)/pgp_buf/5_place.def
	@$(MAKE) --no-print-directory check-floorplan

.PHONY: ci-flow

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The checks that CI runs on every landing: the reference model, the
# function checks of sign-off on every level (lock, design, bench, coverage
# and mutants), and the flow through global placement of the buffer
# partition
FUNCTION_CHECKS_pgp_top = lock,design,bench,coverage,mutants
FUNCTION_CHECKS_pgp_dim = lock,design,bench,coverage,mutants
FUNCTION_CHECKS_pgp_buf = lock,design,bench,coverage,mutants

# The three levels' function checks run side by side, each on a share of
# the cores (FUNCTION_JOBS), and a failed level does not stop the others.
FUNCTION_JOBS ?= 5

test: test-model
	@$(MAKE) --no-print-directory -k -j 3 $(addprefix function-,$(LEVELS))
	@$(MAKE) --no-print-directory ci-flow

test-model:
	$(PY) -m pytest -q tests/cases

$(addprefix function-,$(LEVELS)): function-%:
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIGS)/$*.toml -j $(FUNCTION_JOBS) --only $(FUNCTION_CHECKS_$*) --out $(BUILD)/$*/signoff_function \
	    > $(BUILD)/function-$*.log 2>&1 || { cat $(BUILD)/function-$*.log; exit 1; }
	@cat $(BUILD)/function-$*.log

.PHONY: test test-model $(addprefix function-,$(LEVELS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every revision. Revision A: every level from its sources to GDS, the
# sign-off command on the partitions and the top, one whole run at a time,
# and the project's own checks. Revision A1: the metal-only ECO on revision
# A's top, its whole run and the same own checks. Revision B: ECO 1 on
# revision A's pgp_buf and the top of revision A1, a whole run of each
# configuration and the same own checks (eco/signoff.mk). A failed level
# does not stop the others, and the target fails at the end if any did.
# SIGNOFF_FLAGS=--record writes the figures of the runs to runs/signoff.csv.
# SIGNOFF_JOBS sets the cores of the sign-off runs alone, apart from the
# THREADS that the layouts are pinned to.
SIGNOFF_LEVELS = pgp_dim pgp_buf pgp_top
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)

signoff:
	@$(MAKE) --no-print-directory final
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run $(SIGNOFF_CONFIGS)/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    $(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/$$level/report.json runs/signoff/$$level.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory signoff-reva1 || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	exit $$status

# Key lines of the last whole run of each level, for runs/signoff/, and
# copies of the own checks' reports, for runs/checks/
OWN_REPORTS = pgp_top/reports/check_targets.txt pgp_top/reports/check_flat_timing_func.txt \
              pgp_top/reports/check_flat_timing_shift.txt pgp_top/reports/check_xreset_rtl.txt \
              pgp_top/reports/check_xreset_netlist.txt \
              pgp_top/reports/check_reset_reach.txt pgp_top/reports/check_reset_edges.txt \
              pgp_top/reports/check_handshake.txt \
              $(foreach level,$(LEVELS),$(level)/reports/check_scan_chains.txt $(level)/reports/check_scan_shift.txt)
OWN_REPORTS_REVA1 = $(addprefix pgp_top-reva1/reports/,check_targets.txt check_flat_timing_func.txt \
                      check_flat_timing_shift.txt check_xreset_rtl.txt check_xreset_netlist.txt \
                      check_scan_chains.txt check_scan_shift.txt eco_cells.txt base_check.txt grid_check.txt spares.txt \
                      check_handshake.txt)
OWN_REPORTS_REVB = $(addprefix pgp_top-revb/reports/,check_targets.txt check_flat_timing_func.txt \
                     check_flat_timing_shift.txt check_xreset_rtl.txt check_xreset_netlist.txt check_handshake.txt) \
                   $(foreach name,pgp_buf-eco1 pgp_top-revb,$(addprefix $(name)/reports/, \
                     check_scan_chains.txt check_scan_shift.txt eco_cells.txt))

excerpts:
	@for level in $(SIGNOFF_LEVELS); do \
	    $(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/$$level/report.json runs/signoff/$$level.txt || exit 1; \
	done
	@mkdir -p runs/checks
	@for report in $(OWN_REPORTS); do \
	    cp $(BUILD)/$$report runs/checks/$$(echo $$report | sed 's|/reports/|-|') || exit 1; \
	done
	@for config in pgp_top-reva1 pgp_buf-eco1 pgp_top-revb; do \
	    $(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/$$config/report.json runs/signoff/$$config.txt || exit 1; \
	done
	@for report in $(OWN_REPORTS_REVA1) $(OWN_REPORTS_REVB); do \
	    cp $(BUILD)/eco/$$report runs/checks/$$(echo $$report | sed 's|/reports/|-|') || exit 1; \
	done

.PHONY: signoff excerpts

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

help:
	@echo "make synth | synth-LEVEL      mapped netlist at SS, build/LEVEL/1_synth.v"
	@echo "make floorplan-LEVEL          floorplan, pins and scan flops"
	@echo "make place-LEVEL              placement and its picture"
	@echo "make check-placed-LEVEL       constraints, macros and supplies of the global placement"
	@echo "make check-floorplan          placed levels against the floorplan and scan targets"
	@echo "make eq-LEVEL                 synthesized netlist against the RTL"
	@echo "make eq-placed-LEVEL          globally placed netlist against the RTL"
	@echo "make early | early-LEVEL      early sign-off, by \$$(SIGNOFF_CONFIGS)/LEVEL.toml"
	@echo "make cts-LEVEL | route-LEVEL  clock tree and repair, routing"
	@echo "make final-LEVEL | final      fill, GDS, netlist, SPEF and the partitions' views"
	@echo "make views-LEVEL              LEF and Liberty at each corner of a partition"
	@echo "make spare-map                spare cells of every routed level, doc/spare_map.rst"
	@echo "make checks | check-cases     own checks beside sign-off, and their bad cases"
	@echo "make signoff                  revisions A, A1 and B: layouts, whole sign-off runs, own checks"
	@echo "make signoff-reva1            revision A1 alone: the metal-only ECO, its sign-off run and own checks"
	@echo "make signoff-revb             revision B alone: both ECOs, their sign-off runs and own checks"
	@echo "make excerpts                 runs/signoff/NAME.txt and runs/checks/ from the last whole runs"
	@echo "make eco-rtl                  revision B and A1 RTL, the frozen RTL with eco/revb/ patches applied"
	@echo "make eco | eco-checks         revision A1 and B layouts by ECO, and the own checks of revision B"
	@echo "make eco-checks-reva1         the own checks of revision A1"
	@echo "make handoff                  hand-off views of every revision"
	@echo "make ci-flow                  what CI runs of the flow"
	@echo "make test                     everything CI runs"
	@echo "LEVEL is one of $(LEVELS); THREADS=$(THREADS)"

.PHONY: help

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include checks.mk
include eco/eco.mk
include eco/signoff.mk
include handoff.mk
