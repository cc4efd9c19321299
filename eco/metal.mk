# ============================================================================
# metal.mk : revision A1, the stall status on spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

ECO_LEVEL_pgp_top-reva1  = pgp_top
ECO_PREFIX_pgp_top-reva1 = reva1
ECO_LIST_pgp_top-reva1   = $(ECO_REVA1_LIST)
ECO_ROOT_pgp_top-reva1   = $(ECO_BASE)

ECO_METAL       = $(ECO_OUT)/pgp_top-reva1
ECO_METAL_START = $(ECO_BASE)/pgp_top
ECO_METAL_VIEWS = $(foreach block,$(PARTITIONS),$(ECO_BASE)/$(block)/$(block)_slow.lib)

# Old nets under this setup slack at SS take their new loads through a
# spare buffer at the tap (ps)
ECO_TAP_SLACK = 200

# The equivalence search found no relation between the registers of the
# patched top until it had the base's synthesis stages as hints and the
# used spare flops were named after their registers in its copy. Revision
# B's top is the same netlist.
ECO_EQ_HINTS_pgp_top-reva1 = $(ECO_METAL_START)/synth_stages
ECO_EQ_NAMES_pgp_top-reva1 = $(ECO_METAL)/patch/spares.json
ECO_EQ_HINTS_pgp_top-revb  = $(ECO_EQ_HINTS_pgp_top-reva1)
ECO_EQ_NAMES_pgp_top-revb  = $(ECO_EQ_NAMES_pgp_top-reva1)

ECO_METAL_SCRIPTS = eco/metal/spares.py $(ECO_PATCH_SCRIPTS)
ECO_METAL_OUTPUTS = 6_final.gds scan_chains.json reports/eco_cells.txt reports/base_check.txt reports/grid_check.txt \
                    reports/spares.txt

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

$(ECO_METAL)/logic.stamp: FORCE | $(ECO_METAL)/1_synth.v
	@$(STAMP) $@ $(ECO_METAL)/1_synth.v $(addprefix $(ECO_METAL_START)/,6_final.v 6_final.def) \
	    $(ECO_METAL_SCRIPTS) $(ECO_METAL_VIEWS) \
	    --set "libs=$(notdir $(ECO_FUNCTION_LIBS))" --set "states=$(ECO_STATES)"

$(ECO_METAL)/patch/logic.json: $(ECO_METAL)/logic.stamp
	@mkdir -p $(ECO_METAL)/logs $(ECO_METAL)/patch
	@echo "eco: pgp_top-reva1 patch of the routed netlist"
	@$(PY) -c "import pysat" 2>/dev/null || $(PY) -m pip install --quiet --disable-pip-version-check python-sat==1.9.dev24
	@$(PY) eco/metal/spares.py logic --routed $(ECO_METAL_START)/6_final.v --synth $(ECO_METAL)/1_synth.v \
	    --def $(ECO_METAL_START)/6_final.def --liberty $(ECO_FUNCTION_LIBS) $(ECO_METAL_VIEWS) \
	    --prefix $(ECO_PREFIX_pgp_top-reva1) --states $(ECO_STATES) --out $(ECO_METAL)/patch \
	    > $(ECO_METAL)/logs/logic.log 2>&1 || { tail -20 $(ECO_METAL)/logs/logic.log; exit 1; }
	@tail -1 $(ECO_METAL)/logs/logic.log

# The mapping runs in the patch folder, so that its reports stay there
$(ECO_METAL)/patch/mapped.v: $(ECO_METAL)/patch/logic.json tools/map_spares.tcl
	@echo "synthesis: pgp_top-reva1 patch logic on the spare kinds"
	@cd $(ECO_METAL)/patch && $(ECO_MAP_RUN:tools/%=$(CURDIR)/tools/%) \
	    libs "$(filter-out $(SRAM_LIB),$(ECO_FUNCTION_LIBS))" cells spare_cells.txt \
	    file logic.v top $(ECO_PREFIX_pgp_top-reva1)_logic out mapped.v \
	    > $(CURDIR)/$(ECO_METAL)/logs/map.log 2>&1 || { tail -20 $(CURDIR)/$(ECO_METAL)/logs/map.log; exit 1; }
	@grep -E "^ +[0-9]+ +[0-9.]+ +[A-Z]" $(ECO_METAL)/patch/mapped_cells.txt

$(ECO_METAL)/patch/slack.txt: $(ECO_METAL)/patch/logic.json eco/metal/slack.tcl
	@cp $(ECO_METAL_START)/floorplan.tcl $(ECO_METAL)/floorplan.tcl
	@$(call eco_env,pgp_top-reva1) ECO_START=$(abspath $(ECO_METAL_START))/6_final.odb \
	    ECO_SPEF=$(abspath $(ECO_METAL_START))/6_final.spef ECO_NETS=$(CURDIR)/$(ECO_METAL)/patch/tap_nets.txt \
	    ECO_SLACK=$(CURDIR)/$@ $(PNR_RUN) eco/metal/slack.tcl > $(ECO_METAL)/logs/slack.log 2>&1 \
	    || { tail -20 $(ECO_METAL)/logs/slack.log; exit 1; }

# ----------------------------------------------------------------------------
# Spares and wiring
# ----------------------------------------------------------------------------

$(ECO_METAL)/patch/patch.tcl: $(ECO_METAL)/patch/mapped.v $(ECO_METAL)/patch/slack.txt eco/metal/spares.py
	@$(PY) eco/metal/spares.py assign --logic $(ECO_METAL)/patch --mapped $(ECO_METAL)/patch/mapped.v \
	    --routed $(ECO_METAL_START)/6_final.v --def $(ECO_METAL_START)/6_final.def \
	    --liberty $(ECO_FUNCTION_LIBS) $(ECO_METAL_VIEWS) --slack $(ECO_METAL)/patch/slack.txt \
	    --tap-slack $(ECO_TAP_SLACK) --report $(ECO_METAL)/reports/spares.txt --out $(ECO_METAL)/patch \
	    > $(ECO_METAL)/logs/spares.log 2>&1 || { tail -20 $(ECO_METAL)/logs/spares.log; exit 1; }
	@tail -6 $(ECO_METAL)/logs/spares.log

$(ECO_METAL)/reports/spares.txt: $(ECO_METAL)/patch/patch.tcl ;

# ----------------------------------------------------------------------------
# Routing and final database
# ----------------------------------------------------------------------------

# The final database of revision A, fill included, is rewired; no stage
# places, sizes or fills again.
$(ECO_METAL)/6_final.stamp: FORCE | $(ECO_METAL)/patch/patch.tcl
	@$(STAMP) $@ $(addprefix $(ECO_METAL_START)/,6_final.odb floorplan.tcl) $(ECO_METAL)/patch/patch.tcl \
	    constraints/pgp_top_func.sdc flow/pgp_top.tcl $(STAGE_SCRIPTS) eco/metal/route.tcl \
	    --set "pnr=$(PNR_VERSION)"

$(ECO_METAL)/6_final.odb: $(ECO_METAL)/6_final.stamp
	@mkdir -p $(ECO_METAL)/logs $(ECO_METAL)/reports
	@cp $(ECO_METAL_START)/floorplan.tcl $(ECO_METAL)/floorplan.tcl
	@echo "eco: pgp_top-reva1 spares wired and routed ($(THREADS) threads)"
	@$(call eco_env,pgp_top-reva1) ECO_START=$(abspath $(ECO_METAL_START))/6_final.odb \
	    ECO_PATCH=$(CURDIR)/$(ECO_METAL)/patch/patch.tcl \
	    $(PNR_RUN) eco/metal/route.tcl > $(ECO_METAL)/logs/6_final.log 2>&1 \
	    || { tail -20 $(ECO_METAL)/logs/6_final.log; exit 1; }
	@grep -E "^wns_" $(ECO_METAL)/reports/6_final.txt

# Spare flops keep their chain links, so the chains are those of revision A
$(ECO_METAL)/scan_chains.json: $(ECO_METAL)/6_final.odb
	@cp $(ECO_METAL_START)/scan_chains.json $@

$(ECO_METAL)/reports/base_check.txt: $(ECO_METAL)/6_final.odb eco/metal/base_check.py
	@$(PY) eco/metal/base_check.py $(ECO_METAL_START)/6_final.def $(ECO_METAL)/6_final.def --report $@

# A component moved by one site must fail the base check
eco-metal-base-case: $(ECO_METAL)/6_final.odb
	@mkdir -p $(CHECK_WORK)/bad_base
	@awk '/^COMPONENTS/ {inside = 1} inside && !done && match($$0, /PLACED \( -?[0-9]+/) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH); done = 1 } {print}' \
	    $(ECO_METAL)/6_final.def > $(CHECK_WORK)/bad_base/6_final.def
	@if $(PY) eco/metal/base_check.py $(ECO_METAL_START)/6_final.def $(CHECK_WORK)/bad_base/6_final.def \
	        --report $(CHECK_WORK)/bad_base/base_check.txt > $(BUILD)/bad_base.log 2>&1; then \
	    cat $(BUILD)/bad_base.log; echo "eco-metal-base: the moved cell case passed"; exit 1; \
	fi
	@tail -n 2 $(BUILD)/bad_base.log
	@echo "eco-metal-base: the moved cell case failed, as it must"

.PHONY: eco-metal-base-case

# ----------------------------------------------------------------------------
# Checks of revision A1
# ----------------------------------------------------------------------------

eco-eq-pgp_top-reva1: $(ECO_METAL)/6_final.odb
	@$(ECO_MAKE) eco-eq-run ECO_NAME=pgp_top-reva1 LEVEL=pgp_top NETLIST=$(ECO_METAL)/6_final.v

eco-scan-pgp_top-reva1: $(ECO_METAL)/6_final.odb $(ECO_METAL)/scan_chains.json
	@$(ECO_MAKE) eco-scan-run ECO_NAME=pgp_top-reva1 ECO_LEVEL=pgp_top ECO_ROOT=$(ECO_ROOT_pgp_top-reva1)

eco-check-reva1: eco-eq-pgp_top-reva1 eco-scan-pgp_top-reva1

.PHONY: eco-eq-pgp_top-reva1 eco-scan-pgp_top-reva1 eco-check-reva1
