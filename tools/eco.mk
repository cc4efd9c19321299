# ============================================================================
# eco.mk : synthesis, equivalence and scan checks of revision B
# ============================================================================

# ECO_OUT, ECO_LEVEL_name and ECO_LIST_name (the file list of the patched
# RTL) come from the layout's ECO rules. Each ECO folder is ECO_OUT/NAME,
# with NAME one of ECO_NAMES.

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Words: ECO name, file list, output folder
eco_synth_stamp = $(STAMP) $(3)/1_synth.stamp @$(2) constraints/$(ECO_LEVEL_$(1))_func.sdc tools/synth.tcl \
    --set "synth=$(SYNTH_VERSION)" \
    --set "libs=$(notdir $(SYNTH_LIBS))" \
    --set "dont_use=$(DONT_USE_CELLS)" \
    --set "boxes=$(SYNTH_BOXES_$(ECO_LEVEL_$(1)))"

eco_synth = $(SYNTH_RUN) top $(ECO_LEVEL_$(1)) files $(2) \
    sdc constraints/$(ECO_LEVEL_$(1))_func.sdc sdc_dir $(SDC_HELPER_DIR) \
    out $(3) threads $(THREADS) \
    boxes "$(SYNTH_BOXES_$(ECO_LEVEL_$(1)))" libs "$(SYNTH_LIBS)" \
    lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" rc $(PLATFORM_DIR)/setRC.tcl \
    dont_use "$(DONT_USE_CELLS)" \
    > $(3)/logs/1_synth.log 2>&1 \
    || { tail -20 $(3)/logs/1_synth.log; exit 1; }

$(ECO_OUT)/%/1_synth.stamp: FORCE | $(ECO_LISTS)
	@mkdir -p $(@D)
	@$(call eco_synth_stamp,$*,$(ECO_LIST_$*),$(ECO_OUT)/$*)

$(ECO_OUT)/%/1_synth.v: $(ECO_OUT)/%/1_synth.stamp
	@mkdir -p $(ECO_OUT)/$*/logs $(ECO_OUT)/$*/reports
	@echo "synthesis: $* from $(ECO_LIST_$*) ($(THREADS) threads)"
	@$(call eco_synth,$*,$(ECO_LIST_$*),$(ECO_OUT)/$*)
	@cat $(ECO_OUT)/$*/reports/synth_cells.txt

# Logic of a metal-only patch, mapped onto the masters of the spare kinds
ECO_MAP_RUN = $(SYNTH) tools/map_spares.tcl

# Netlist of the patch search only, from the revision B RTL with kept nets
$(ECO_OUT)/%/search/1_synth.stamp: FORCE | $(ECO_OUT)/%/search/rtl/files.f
	@mkdir -p $(@D)
	@$(call eco_synth_stamp,$*,$(ECO_OUT)/$*/search/rtl/files.f,$(ECO_OUT)/$*/search)

$(ECO_OUT)/%/search/1_synth.v: $(ECO_OUT)/%/search/1_synth.stamp
	@mkdir -p $(ECO_OUT)/$*/search/logs $(ECO_OUT)/$*/search/reports
	@echo "synthesis: $* search netlist with kept nets ($(THREADS) threads)"
	@$(call eco_synth,$*,$(ECO_OUT)/$*/search/rtl/files.f,$(ECO_OUT)/$*/search)

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist
# ----------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL of the ECO name, with the
# scan outputs taken off both and the stages of its synthesis as hints. A
# metal-only ECO also gives the stages of the base's synthesis, ahead of its
# own, and the checker's copy names its used spare flops after their
# registers (ECO_EQ_HINTS_name, ECO_EQ_NAMES_name).
ECO_EQ_JOB ?= eco
ECO_EQ_DIR  = $(realpath $(ECO_OUT))/$(ECO_NAME)/eq_$(ECO_EQ_JOB)

eco-eq-run:
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	@$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    $(addprefix --blackbox ,$(SYNTH_BOXES_$(LEVEL))) \
	    --remove-port scan_out --findings $(ECO_EQ_DIR)/in/ref.findings \
	    -o $(ECO_EQ_DIR)/in/ref.v -f $(ECO_LIST_$(ECO_NAME)) \
	    > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	@$(PY) eq/prepare_netlist.py $(NETLIST) $(ECO_EQ_DIR)/in/net.v --drop scan_out
	$(if $(SYNTH_BOXES_$(LEVEL)),@$(PY) eco/layout/scan_inputs.py $(ECO_EQ_DIR)/in/net.v \
	    --reference $(ECO_EQ_DIR)/in/ref.v --blocks $(SYNTH_BOXES_$(LEVEL)))
	$(if $(ECO_EQ_NAMES_$(ECO_NAME)),@$(PY) eco/metal/eq_names.py $(ECO_EQ_DIR)/in/net.v \
	    --spares $(ECO_EQ_NAMES_$(ECO_NAME)))
	@cp -r $(ECO_OUT)/$(ECO_NAME)/synth_stages $(ECO_EQ_DIR)/in/stages
	$(if $(ECO_EQ_HINTS_$(ECO_NAME)),@cp -r $(ECO_EQ_HINTS_$(ECO_NAME)) $(ECO_EQ_DIR)/in/base_stages)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(LEVEL)'"; \
	   echo "verilog_design2_top: '$(LEVEL)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_$(LEVEL)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(word 2,$(EQ_CLOCKS_$(LEVEL))),echo "control_rule: off";) \
	   echo "hints: [$(if $(ECO_EQ_HINTS_$(ECO_NAME)),'in/base_stages'$(comma) )'in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: report.json"; \
	 } > $(ECO_EQ_DIR)/job.yaml
	@echo "equivalence: $(ECO_NAME) netlist against $(ECO_LIST_$(ECO_NAME))"
	@cd $(ECO_EQ_DIR) && start=$$(date +%s); $(EQUIV) --config job.yaml > eq.log 2>&1; \
	    status=$$?; tail -4 eq.log; cp eq.log ../logs/eq_$(ECO_EQ_JOB).log; \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: eco-eq-run

# ----------------------------------------------------------------------------
# Scan chains of the ECO netlist
# ----------------------------------------------------------------------------

# Structure and shift of the chains as recorded in the ECO folder; the top
# takes its partitions' netlists from ECO_ROOT_name
ECO_SCAN_WORK = $(ECO_OUT)/$(ECO_NAME)/scan_check
ECO_SCAN_ARGS = $(ECO_LEVEL) --build $(ECO_ROOT) --netlist $(ECO_OUT)/$(ECO_NAME)/6_final.v \
                --chains $(ECO_OUT)/$(ECO_NAME)/scan_chains.json

eco-scan-run:
	@mkdir -p $(ECO_SCAN_WORK)
	@$(PY) scripts/check_scan_shift.py structure $(ECO_SCAN_ARGS) \
	    --report $(ECO_OUT)/$(ECO_NAME)/reports/check_scan_chains.txt | tail -1
	@$(PY) scripts/check_scan_shift.py prepare $(ECO_SCAN_ARGS) --work $(ECO_SCAN_WORK) \
	    --report $(ECO_OUT)/$(ECO_NAME)/reports/check_scan_bench.txt
	@cd $(ECO_SCAN_WORK) && $(SCAN_SIM) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_scan_shift.py judge $(ECO_SCAN_ARGS) --work $(ECO_SCAN_WORK) \
	    --report $(ECO_OUT)/$(ECO_NAME)/reports/check_scan_shift.txt

.PHONY: eco-scan-run
