# ============================================================================
# layout.mk : revision B and A1 layouts from the routed revision A
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Revision A layouts are read from ECO_BASE/LEVEL, and each ECO is built in
# ECO_OUT/NAME. With ECO_BASE left at the build folder, make first brings
# revision A up to date.
ECO_BASE  ?= $(BUILD)
ECO_OUT   ?= $(BUILD)/eco
ECO_BUDGET = 300

ECO_NAMES               = pgp_buf-eco1 pgp_top-revb
ECO_LEVEL_pgp_buf-eco1  = pgp_buf
ECO_LEVEL_pgp_top-revb  = pgp_top
ECO_PREFIX_pgp_buf-eco1 = eco1
ECO_PREFIX_pgp_top-revb = revb
ECO_LIST_pgp_buf-eco1   = $(ECO_REVB_LIST)
ECO_LIST_pgp_top-revb   = $(ECO_REVB_LIST)

# every patched copy, revision A1's included, before any ECO is synthesized
ECO_LISTS = $(ECO_REVB_LIST) $(ECO_REVA1_LIST)

ECO_PATCH_SCRIPTS = eco/layout/patch.py eco/layout/netlist.py eco/layout/placement.py eco/layout/prove.py
ECO_STATES        = 32768
ECO_SCAN_TWINS    = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# Cell functions come from one threshold, since the others share them
ECO_FUNCTION_LIBS = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz \
                      %_RVT_SS_nldm_220123.lib,$(SS_LIBS)) $(SRAM_LIB)

# The top reads pgp_buf from ECO 1 and pgp_dim from revision A, through a
# folder of links in the place of the build folder
ECO_BLOCKS             = $(ECO_OUT)/pgp_top-revb/blocks
ECO_ROOT_pgp_buf-eco1  = $(ECO_BASE)
ECO_ROOT_pgp_top-revb  = $(ECO_BLOCKS)
ECO_VIEWS_pgp_buf-eco1 =
ECO_VIEWS_pgp_top-revb = $(foreach block,$(PARTITIONS),$(ECO_BLOCKS)/$(block)/$(block).lef \
                           $(ECO_BLOCKS)/$(block)/$(block)_slow.lib $(ECO_BLOCKS)/$(block)/$(block)_fast.lib)

# chain records of the patched partition, after and before its ECO
ECO_PARTS_pgp_buf-eco1 =
ECO_PARTS_pgp_top-revb = --partition-chains u_buf=$(ECO_OUT)/pgp_buf-eco1/scan_chains.json \
                         --partition-chains-before u_buf=$(ECO_BASE)/pgp_buf/scan_chains.json

# ECO 1 is searched on a netlist whose grant keeps the nets win, head_ready
# and head_blocked, and is cut first at the old roots of win. Equivalence is
# still proved against the patched RTL without the kept nets.
ECO_KEEP_PATCH          = eco/layout/grant_keep.patch
ECO_SEARCH_pgp_buf-eco1 = $(ECO_OUT)/pgp_buf-eco1/search/1_synth.v
ECO_CUTS_pgp_buf-eco1   = --cut-nets "u_allocator.win[*]"

eco_level = $(ECO_LEVEL_$(1))
eco_start = $(ECO_BASE)/$(ECO_LEVEL_$(1))

eco_env = LEVEL=$(ECO_LEVEL_$(1)) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(ECO_OUT)/$(1) \
          BUILD_ROOT=$(abspath $(ECO_ROOT_$(1))) THREADS=$(THREADS) \
          SDC_FUNC=$(CURDIR)/constraints/$(ECO_LEVEL_$(1))_func.sdc

include tools/eco.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ECO_OUTPUTS = 6_final.gds scan_chains.json reports/eco_cells.txt reports/grid_check.txt

# sub-makes read the same files as this one, wherever it is included from
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ECO 1 first, then revision A1's top, which revision B's top takes
eco: $(if $(filter $(BUILD),$(ECO_BASE)),eco-base)
	@$(ECO_MAKE) $(addprefix $(ECO_OUT)/pgp_buf-eco1/,$(ECO_OUTPUTS) abstract.done)
	@$(ECO_MAKE) $(addprefix $(ECO_OUT)/pgp_top-reva1/,$(ECO_METAL_OUTPUTS))
	@$(ECO_MAKE) $(addprefix $(ECO_OUT)/pgp_top-revb/,1_synth.v $(ECO_OUTPUTS))

eco-base:
	@$(ECO_MAKE) final

# Equivalence with the revision B RTL and scan chains of both ECOs
eco-check: $(addprefix eco-eq-,$(ECO_NAMES)) $(addprefix eco-scan-,$(ECO_NAMES))

$(addprefix eco-eq-,$(ECO_NAMES)): eco-eq-%: $(ECO_OUT)/%/6_final.odb
	@$(ECO_MAKE) eco-eq-run ECO_NAME=$* LEVEL=$(call eco_level,$*) \
	    NETLIST=$(ECO_OUT)/$*/6_final.v

.PHONY: eco eco-base eco-check $(addprefix eco-eq-,$(ECO_NAMES))

# ----------------------------------------------------------------------------
# Block views of the top
# ----------------------------------------------------------------------------

$(ECO_BLOCKS)/pgp_buf/%: $(ECO_OUT)/pgp_buf-eco1/abstract.done
	@mkdir -p $(ECO_BLOCKS)
	@ln -sfn $(abspath $(ECO_OUT)/pgp_buf-eco1) $(ECO_BLOCKS)/pgp_buf

# revision A's views stand as built, so no rule of the flow is asked for them
$(ECO_BLOCKS)/pgp_dim/%:
	@mkdir -p $(ECO_BLOCKS)
	@ln -sfn $(abspath $(ECO_BASE)/pgp_dim) $(ECO_BLOCKS)/pgp_dim

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# Scratch copy of the revision B RTL for the search netlist
ECO_SEARCH_RTL = $(ECO_OUT)/pgp_buf-eco1/search/rtl

$(ECO_SEARCH_RTL)/files.f: $(ECO_REVB_LIST) $(ECO_KEEP_PATCH)
	@rm -rf $(ECO_SEARCH_RTL)
	@mkdir -p $(dir $(ECO_SEARCH_RTL))
	@cp -r $(ECO_REVB_RTL) $(ECO_SEARCH_RTL)
	@rm -f $(ECO_SEARCH_RTL)/files.f
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(dir $(ECO_SEARCH_RTL)) \
	    -i $(CURDIR)/$(ECO_KEEP_PATCH) > $(dir $(ECO_SEARCH_RTL))patch.log 2>&1 \
	    || { cat $(dir $(ECO_SEARCH_RTL))patch.log; echo "eco: $(ECO_KEEP_PATCH) does not apply"; exit 1; }
	@sed 's#^$(ECO_REVB_RTL)/#$(ECO_SEARCH_RTL)/#' $(ECO_REVB_LIST) > $@.part
	@mv $@.part $@

$(ECO_OUT)/%/patch.stamp: FORCE | $(ECO_OUT)/%/1_synth.v
	@$(STAMP) $@ $(ECO_SEARCH_$*) $(addprefix $(call eco_start,$*)/,6_final.v 6_final.def scan_chains.json) \
	    $(ECO_PATCH_SCRIPTS) $(ECO_VIEWS_$*) $(filter %.json,$(subst =, ,$(ECO_PARTS_$*))) \
	    --set "libs=$(notdir $(ECO_FUNCTION_LIBS))" --set "twins=$(ECO_SCAN_TWINS)" \
	    --set "prefix=$(ECO_PREFIX_$*)" --set "budget=$(ECO_BUDGET)" \
	    --set "cuts=$(ECO_CUTS_$*)" --set "states=$(ECO_STATES)"

$(ECO_OUT)/pgp_buf-eco1/patch.stamp: | $(ECO_SEARCH_pgp_buf-eco1)

$(ECO_OUT)/%/patch/patch.tcl: $(ECO_OUT)/%/patch.stamp
	@mkdir -p $(ECO_OUT)/$*/logs
	@echo "eco: $* patch of the routed netlist"
	@$(PY) -c "import pysat" 2>/dev/null || $(PY) -m pip install --quiet --disable-pip-version-check python-sat==1.9.dev24
	@$(PY) eco/layout/patch.py --routed $(call eco_start,$*)/6_final.v --synth $(ECO_SEARCH_$*) \
	    --def $(call eco_start,$*)/6_final.def --chains $(call eco_start,$*)/scan_chains.json \
	    --liberty $(ECO_FUNCTION_LIBS) $(filter %_slow.lib,$(ECO_VIEWS_$*)) \
	    --prefix $(ECO_PREFIX_$*) --scan-twins "$(ECO_SCAN_TWINS)" --budget $(ECO_BUDGET) $(ECO_PARTS_$*) \
	    $(ECO_CUTS_$*) --states $(ECO_STATES) --check-states $(ECO_STATES) \
	    --out $(ECO_OUT)/$*/patch > $(ECO_OUT)/$*/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$*/logs/patch.log; exit 1; }
	@tail -2 $(ECO_OUT)/$*/logs/patch.log

$(ECO_OUT)/%/scan_chains.json: $(ECO_OUT)/%/patch/patch.tcl
	@cp $(ECO_OUT)/$*/patch/scan_chains.json $@

# ----------------------------------------------------------------------------
# Placement and routing of the patch
# ----------------------------------------------------------------------------

$(ECO_OUT)/%/5_3_route.stamp: FORCE | $(ECO_OUT)/%/patch/patch.tcl
	@$(STAMP) $@ $(call eco_start,$*)/5_3_route.odb $(call eco_start,$*)/floorplan.tcl \
	    $(ECO_OUT)/$*/patch/patch.tcl constraints/$(call eco_level,$*)_func.sdc \
	    flow/$(call eco_level,$*).tcl $(STAGE_SCRIPTS) eco/layout/route.tcl $(ECO_VIEWS_$*) \
	    --set "pnr=$(PNR_VERSION)"

$(ECO_OUT)/%/5_3_route.odb: $(ECO_OUT)/%/5_3_route.stamp
	@mkdir -p $(ECO_OUT)/$*/logs $(ECO_OUT)/$*/reports
	@cp $(call eco_start,$*)/floorplan.tcl $(ECO_OUT)/$*/floorplan.tcl
	@echo "eco: $* patch placed and routed ($(THREADS) threads)"
	@$(call eco_env,$*) ECO_START=$(abspath $(call eco_start,$*))/5_3_route.odb \
	    ECO_PATCH=$(CURDIR)/$(ECO_OUT)/$*/patch/patch.tcl \
	    $(PNR_RUN) eco/layout/route.tcl > $(ECO_OUT)/$*/logs/5_3_route.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$*/logs/5_3_route.log; exit 1; }
	@grep -E "^wns_(setup_slow|hold_fast)" $(ECO_OUT)/$*/reports/5_3_route.txt

# ----------------------------------------------------------------------------
# Final database, GDS and cell count
# ----------------------------------------------------------------------------

# The flow's own final stage, run in the ECO folder
$(ECO_OUT)/%/6_final.stamp: FORCE | $(ECO_OUT)/%/5_3_route.odb
	@$(STAMP) $@ $(ECO_OUT)/$*/5_3_route.odb constraints/$(call eco_level,$*)_func.sdc \
	    flow/$(call eco_level,$*).tcl $(STAGE_SCRIPTS) flow/stages/final.tcl $(ECO_VIEWS_$*) \
	    --set "pnr=$(PNR_VERSION)"

$(ECO_OUT)/%/6_final.odb: $(ECO_OUT)/%/6_final.stamp
	@echo "eco: $* fill, netlist and parasitics"
	@$(call eco_env,$*) $(PNR_RUN) flow/stages/final.tcl > $(ECO_OUT)/$*/logs/6_final.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$*/logs/6_final.log; exit 1; }
	@grep -E "^wns_" $(ECO_OUT)/$*/reports/6_final.txt

$(ECO_OUT)/%/6_final.def $(ECO_OUT)/%/6_final.v $(ECO_OUT)/%/6_final.spef: $(ECO_OUT)/%/6_final.odb ;

$(ECO_OUT)/%/6_final.gds: $(ECO_OUT)/%/6_final.odb eco/layout/stream_gds.py
	@$(PY) eco/layout/stream_gds.py $(call eco_level,$*) $(ECO_OUT)/$*/6_final.def \
	    --blocks $(ECO_ROOT_$*) --out $@ > $(ECO_OUT)/$*/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$*/logs/6_final_gds.log; exit 1; }
	@tail -1 $(ECO_OUT)/$*/logs/6_final_gds.log

$(ECO_OUT)/%/reports/eco_cells.txt: $(ECO_OUT)/%/6_final.odb eco/layout/count.py
	@$(PY) eco/layout/count.py $(call eco_start,$*)/6_final.def $(ECO_OUT)/$*/6_final.def \
	    --budget $(ECO_BUDGET) --report $@

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Wires and vias of VDD and VSS on every layer, and the places of the macros
# and partitions that they reach, must equal those of the start. The final
# stage places the fill cells again, but those carry no grid shapes.
ECO_GRID_MACROS = $(basename $(notdir $(SRAM_LEF))) $(PARTITIONS)

# The start's DEF is found by the ECO name, so that rule takes a second
# expansion. A failed check leaves no report behind, so make runs it again.
.SECONDEXPANSION:
$(ECO_OUT)/%/reports/grid_check.txt: $$(call eco_start,$$*)/6_final.def $(ECO_OUT)/%/6_final.def \
                                     eco/layout/check_grid.py
	@mkdir -p $(dir $@)
	@$(PY) eco/layout/check_grid.py $(call eco_start,$*)/6_final.def $(ECO_OUT)/$*/6_final.def \
	    --macros $(ECO_GRID_MACROS) --report $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion delay and skew at the registers, new flops included, one corner
# a session; the top reads ECO 1's report through its block folder
$(ECO_OUT)/%/reports/clock_slow.txt: $(ECO_OUT)/%/6_final.odb flow/stages/clock_report.tcl
	@for corner in slow fast; do \
	    $(call eco_env,$*) CORNER=$$corner $(PNR_RUN) flow/stages/clock_report.tcl \
	        > $(ECO_OUT)/$*/logs/clock_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_OUT)/$*/logs/clock_$$corner.log; exit 1; }; \
	done
	@cat $@ $(ECO_OUT)/$*/reports/clock_fast.txt

$(ECO_OUT)/pgp_top-revb/reports/clock_slow.txt: $(ECO_OUT)/pgp_buf-eco1/reports/clock_slow.txt

# ----------------------------------------------------------------------------
# Views of the patched partition
# ----------------------------------------------------------------------------

$(ECO_OUT)/%/abstract.done: $(ECO_OUT)/%/6_final.odb flow/stages/abstract.tcl
	@echo "eco: $* LEF and Liberty views"
	@$(call eco_env,$*) $(PNR_RUN) flow/stages/abstract.tcl > $(ECO_OUT)/$*/logs/abstract_lef.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/$*/logs/abstract_lef.log; exit 1; }
	@for corner in slow typical fast; do \
	    $(call eco_env,$*) CORNER=$$corner $(PNR_RUN) flow/stages/abstract.tcl \
	        > $(ECO_OUT)/$*/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_OUT)/$*/logs/abstract_$$corner.log; exit 1; }; \
	done
	@cp $(call eco_start,$*)/pins.json $(ECO_OUT)/$*/pins.json
	@touch $@

# ----------------------------------------------------------------------------
# Top of revision B
# ----------------------------------------------------------------------------

# Revision B's top is revision A1's layout with pgp_buf of ECO 1, whose pins
# are those of revision A, so the top's wires, netlist and parasitics are
# A1's. Only the chain record and the GDS take ECO 1's partition.
ECO_REVB_TOP  = $(ECO_OUT)/pgp_top-revb
ECO_REVB_FROM = $(ECO_OUT)/pgp_top-reva1

$(ECO_REVB_TOP)/6_final.odb: $(ECO_REVB_FROM)/6_final.odb | $(ECO_VIEWS_pgp_top-revb)
	@mkdir -p $(ECO_REVB_TOP)/logs $(ECO_REVB_TOP)/reports
	@for file in 6_final.def 6_final.v 6_final.spef floorplan.tcl reports/6_final.txt; do \
	    cp $(ECO_REVB_FROM)/$$file $(ECO_REVB_TOP)/$$file || exit 1; \
	done
	@cp $(ECO_REVB_FROM)/6_final.odb $@
	@echo "eco: pgp_top-revb takes the top of pgp_top-reva1"

$(ECO_REVB_TOP)/scan_chains.json: $(ECO_REVB_FROM)/scan_chains.json $(ECO_OUT)/pgp_buf-eco1/scan_chains.json \
                                  eco/metal/chains.py
	@mkdir -p $(ECO_REVB_TOP)
	@$(PY) eco/metal/chains.py $(ECO_REVB_FROM)/scan_chains.json $(ECO_PARTS_pgp_top-revb) --out $@

$(ECO_REVB_TOP)/6_final.gds: $(ECO_BLOCKS)/pgp_buf/6_final.gds $(ECO_BLOCKS)/pgp_dim/6_final.gds

# ----------------------------------------------------------------------------
# Checks of the ECO layouts
# ----------------------------------------------------------------------------

$(addprefix eco-scan-,$(ECO_NAMES)): eco-scan-%: $(ECO_OUT)/%/6_final.odb $(ECO_OUT)/%/scan_chains.json
	@$(ECO_MAKE) eco-scan-run ECO_NAME=$* ECO_LEVEL=$(call eco_level,$*) \
	    ECO_ROOT=$(ECO_ROOT_$*)

.PHONY: $(addprefix eco-scan-,$(ECO_NAMES))
