# ============================================================================
# flow.mk : layout stages, pictures and floorplan checks
# ============================================================================

# Each stage runs in the router with the level's settings in its environment.
# A stage output depends on its stamp alone, and on the output of the stage
# before it only for order, so a stage is redone when the content of what it
# reads changes (see the stamps in the Makefile).

STAGE_SCRIPTS = flow/asap7.tcl flow/stages/setup.tcl $(LAYOUT_HOOKS)
SCAN_SCRIPTS  = flow/scan_chains.py flow/settings.py flow/stages/scan_links.tcl

layout_env = LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) \
             BUILD_ROOT=$(CURDIR)/$(BUILD) THREADS=$(THREADS) \
             SDC_FUNC=$(CURDIR)/constraints/$(1)_func.sdc

# Run time and peak memory of a stage, where GNU time is installed
stage_timer = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "%e s %M kB" -o $(1))

# run_stage LEVEL,STAGE,SCRIPT: log, run time and peak memory in logs/
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "layout: $(1) $(2) ($(THREADS) threads)"
	@rm -f $(BUILD)/$(1)/logs/$(2).time
	@$(call layout_env,$(1)) $(call stage_timer,$(BUILD)/$(1)/logs/$(2).time) \
	    $(PNR_RUN) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@echo "layout: $(1) $(2) done $$(cat $(BUILD)/$(1)/logs/$(2).time 2>/dev/null)"
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(STAGE_SCRIPTS) flow/settings.py flow/floorplan.py flow/pins.py \
                   flow/stages/floorplan.tcl flow/stages/scan_swap.tcl

$(BUILD)/%/2_floorplan.stamp: FORCE | $(BUILD)/%/1_synth.v
	@$(STAMP) $@ $(BUILD)/$*/1_synth.v constraints/$*_func.sdc flow/$*.tcl \
	    $(FLOORPLAN_INPUTS) $(BLOCK_VIEWS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	@mkdir -p $(BUILD)/$*/reports
	@$(PY) flow/floorplan.py $* | tee $(BUILD)/$*/reports/floorplan_outline.txt
	@$(PY) flow/pins.py $*
	$(call run_stage,$*,2_floorplan,flow/stages/floorplan.tcl)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(BUILD)/%/3_pdn.stamp: FORCE | $(BUILD)/%/2_floorplan.odb
	@$(STAMP) $@ $(BUILD)/$*/2_floorplan.odb flow/$*.tcl $(STAGE_SCRIPTS) \
	    flow/stages/pdn.tcl flow/stages/pdn_top.tcl --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run_stage,$*,3_pdn,flow/stages/$(if $(filter pgp_top,$*),pdn_top,pdn).tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD)/%/4_place_global.stamp: FORCE | $(BUILD)/%/3_pdn.odb
	@$(STAMP) $@ $(BUILD)/$*/3_pdn.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/place_global.tcl flow/stages/spares.tcl $(SCAN_SCRIPTS) \
	    flow/stages/scan_stitch.tcl \
	    $(BLOCK_VIEWS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/4_place_global.odb: $(BUILD)/%/4_place_global.stamp
	$(call run_stage,$*,4_place_global,flow/stages/place_global.tcl)

$(BUILD)/%/5_place.stamp: FORCE | $(BUILD)/%/4_place_global.odb
	@$(STAMP) $@ $(BUILD)/$*/4_place_global.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/place_detail.tcl $(BLOCK_VIEWS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.stamp
	$(call run_stage,$*,5_place,flow/stages/place_detail.tcl)

# Trial global route of the placement, for the congestion report only
congestion-%: $(BUILD)/%/5_place.odb
	$(call run_stage,$*,5_congestion,flow/stages/congestion.tcl)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(BUILD)/%/5_1_cts.stamp: FORCE | $(BUILD)/%/5_place.odb
	@$(STAMP) $@ $(BUILD)/$*/5_place.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/cts.tcl flow/stages/clock_balance.tcl $(SCAN_SCRIPTS) \
	    flow/stages/scan_reorder.tcl $(BLOCK_VIEWS_$*) $(BLOCK_CLOCKS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/5_1_cts.odb: $(BUILD)/%/5_1_cts.stamp
	$(call run_stage,$*,5_1_cts,flow/stages/cts.tcl)

$(BUILD)/%/5_2_grt.stamp: FORCE | $(BUILD)/%/5_1_cts.odb
	@$(STAMP) $@ $(BUILD)/$*/5_1_cts.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/route_global.tcl $(BLOCK_VIEWS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/5_2_grt.odb: $(BUILD)/%/5_2_grt.stamp
	$(call run_stage,$*,5_2_grt,flow/stages/route_global.tcl)

$(BUILD)/%/5_3_route.stamp: FORCE | $(BUILD)/%/5_2_grt.odb
	@$(STAMP) $@ $(BUILD)/$*/5_2_grt.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/route_detail.tcl flow/stages/clock_trim.tcl $(BLOCK_VIEWS_$*) \
	    --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/5_3_route.odb: $(BUILD)/%/5_3_route.stamp
	$(call run_stage,$*,5_3_route,flow/stages/route_detail.tcl)

# ----------------------------------------------------------------------------
# Final database, GDS and clock report
# ----------------------------------------------------------------------------

$(BUILD)/%/6_final.stamp: FORCE | $(BUILD)/%/5_3_route.odb
	@$(STAMP) $@ $(BUILD)/$*/5_3_route.odb constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/final.tcl $(BLOCK_VIEWS_$*) --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call run_stage,$*,6_final,flow/stages/final.tcl)

# The top's GDS holds the partitions' own
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/stream_gds.py
	@$(PY) flow/stream_gds.py $* $(BUILD)/$*/6_final.def --out $@ > $(BUILD)/$*/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/logs/6_final_gds.log

# Insertion delay and skew at the registers, one corner a session; the top
# counts the partitions' registers from their own reports
$(BUILD)/%/reports/clock_slow.txt: $(BUILD)/%/6_final.odb flow/stages/clock_report.tcl
	@$(MAKE) --no-print-directory clock-corner-$* CORNER=slow
	@$(MAKE) --no-print-directory clock-corner-$* CORNER=fast
	@cat $@ $(BUILD)/$*/reports/clock_fast.txt

clock-corner-%:
	@$(call layout_env,$*) CORNER=$(CORNER) $(PNR_RUN) flow/stages/clock_report.tcl \
	    > $(BUILD)/$*/logs/clock_$(CORNER).log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/clock_$(CORNER).log; exit 1; }

# DEF files come with their databases
$(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.odb ;
$(BUILD)/%/3_pdn.def: $(BUILD)/%/3_pdn.odb ;
$(BUILD)/%/4_place_global.def: $(BUILD)/%/4_place_global.odb ;
$(BUILD)/%/5_place.def: $(BUILD)/%/5_place.odb ;
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;

# ----------------------------------------------------------------------------
# Views of the partitions
# ----------------------------------------------------------------------------

# LEF and one Liberty view a corner, each corner in a session of its own
$(BUILD)/%/abstract.stamp: FORCE | $(BUILD)/%/6_final.odb
	@$(STAMP) $@ $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.spef constraints/$*_func.sdc flow/$*.tcl \
	    $(STAGE_SCRIPTS) flow/stages/abstract.tcl --set "pnr=$(PNR_VERSION)"

$(BUILD)/%/abstract.done: $(BUILD)/%/abstract.stamp
	$(call run_stage,$*,abstract_lef,flow/stages/abstract.tcl)
	@$(MAKE) --no-print-directory abstract-corner-$* CORNER=slow
	@$(MAKE) --no-print-directory abstract-corner-$* CORNER=typical
	@$(MAKE) --no-print-directory abstract-corner-$* CORNER=fast
	@touch $@

abstract-corner-%:
	@$(call layout_env,$*) CORNER=$(CORNER) $(PNR_RUN) flow/stages/abstract.tcl \
	    > $(BUILD)/$*/logs/abstract_$(CORNER).log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/abstract_$(CORNER).log; exit 1; }

# The top reads the partitions' views, chains, layouts and clock reports, so
# its stamps hash them and wait for them
BLOCK_VIEWS_pgp_top  = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef \
                         $(BUILD)/$(block)/$(block)_slow.lib $(BUILD)/$(block)/$(block)_fast.lib \
                         $(BUILD)/$(block)/pins.json $(BUILD)/$(block)/scan_chains.json)
BLOCK_GDS_pgp_top    = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/6_final.gds)
BLOCK_CLOCKS_pgp_top = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/reports/clock_slow.txt)

$(BUILD)/pgp_top/2_floorplan.stamp: | $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract.done)
$(BUILD)/pgp_top/5_1_cts.stamp: | $(BLOCK_CLOCKS_pgp_top)
$(BUILD)/pgp_top/6_final.gds: $(BLOCK_GDS_pgp_top)
$(BUILD)/pgp_top/reports/clock_slow.txt: $(BLOCK_CLOCKS_pgp_top)

# Feed points of the top's supplies, for the drop analysis of sign-off
$(BUILD)/pgp_top/power_sources.toml: $(BUILD)/pgp_top/3_pdn.odb flow/bumps.py
	@$(PY) flow/bumps.py $(BUILD)/pgp_top/3_pdn.def --out $@ > /dev/null
	@echo "bumps: $@"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

picture_blocks = $(if $(filter pgp_top,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef))

# picture LEVEL,STAGE,PNG,WIDTH
define picture
	@QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
	    PICTURE_PNG=$(3) PICTURE_WIDTH=$(4) BLOCK_LEFS="$(call picture_blocks,$(1))" \
	    $(OPENROAD) -no_init -no_splash -exit flow/stages/picture.tcl \
	    > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@echo "picture: $(3)"
endef

$(BUILD)/%/reports/5_place.png: $(BUILD)/%/5_place.odb flow/stages/picture.tcl
	$(call picture,$*,5_place,$@,800)

$(BUILD)/%/reports/6_final.png: $(BUILD)/%/6_final.odb flow/stages/picture.tcl
	$(call picture,$*,6_final,$@,800)

# A small picture of the whole GDS, partitions drawn in
$(BUILD)/%/reports/6_final_small.png: $(BUILD)/%/6_final.gds flow/picture_gds.py
	@QT_QPA_PLATFORM=offscreen $(PY) flow/picture_gds.py $< --out $@ --width 400

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/5_place.odb $(BUILD)/%/reports/5_place.png ;
place: $(addprefix place-,$(LEVELS))
cts-%: $(BUILD)/%/5_1_cts.odb ;
route-%: $(BUILD)/%/5_3_route.odb ;
final-%: $(BUILD)/%/6_final.gds $(BUILD)/%/reports/clock_slow.txt $(BUILD)/%/reports/6_final.png ;
final-pgp_top: $(BUILD)/pgp_top/power_sources.toml $(BUILD)/pgp_top/reports/6_final_small.png
views-%: $(BUILD)/%/abstract.done ;
final: final-pgp_top

# Constraints, macros and supplies of the global placement
check-placed-%: $(BUILD)/%/4_place_global.odb
	$(call run_stage,$*,check_placed,flow/stages/check_placed.tcl)

# Every level with a layout against its floorplan and scan targets, placed
# and routed, then the bad cases, which must fail
check-floorplan:
	@for level in $(LEVELS); do \
	    for stage in 5_place 4_place_global; do \
	        if [ -f $(BUILD)/$$level/$$stage.def ]; then \
	            $(PY) scripts/check_floorplan.py $$level $(BUILD)/$$level/$$stage.def || exit 1; \
	            break; \
	        fi; \
	    done; \
	    if [ -f $(BUILD)/$$level/6_final.def ]; then \
	        $(PY) scripts/check_floorplan.py $$level $(BUILD)/$$level/6_final.def --routed || exit 1; \
	    fi; \
	done
	@if $(PY) scripts/check_floorplan.py pgp_buf tests/cases/bad_floorplan/pgp_buf.def \
	        --settings tests/cases/bad_floorplan/pgp_buf.tcl > $(BUILD)/bad_floorplan.log 2>&1; then \
	    cat $(BUILD)/bad_floorplan.log; echo "check-floorplan: the bad floorplan case passed"; exit 1; \
	fi
	@tail -n 15 $(BUILD)/bad_floorplan.log
	@echo "check-floorplan: the bad floorplan case failed, as it must"
	@if [ -f $(BUILD)/pgp_buf/4_place_global.odb ]; then \
	    if $(call layout_env,pgp_buf) SDC_FUNC=$(CURDIR)/tests/cases/bad_constraints/pgp_buf_func.sdc \
	            CHECK_NAME=bad_constraints $(PNR_RUN) flow/stages/check_placed.tcl \
	            > $(BUILD)/bad_constraints.log 2>&1; then \
	        cat $(BUILD)/bad_constraints.log; echo "check-floorplan: the bad constraints case passed"; exit 1; \
	    fi; \
	    grep -A6 "^bad_constraints:" $(BUILD)/bad_constraints.log; \
	    echo "check-floorplan: the bad constraints case failed, as it must"; \
	fi

# Spare cell map of every routed level, doc/spare_map.rst and its pictures;
# it fails on a spare that moved, changed or was lost after placement
spare-map: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb) $(BUILD)/eco/pgp_top-reva1/6_final.odb
	@$(PY) scripts/spare_map.py --revision-a1 $(BUILD)/eco/pgp_top-reva1/6_final.def

.PHONY: place final check-floorplan spare-map
