# ============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH    = gatesyn
PNR      = laypnr
SIM      = poppy
EQUIV    = eqcheck
OPENROAD = openroad
PY       = python3

# A layout stage runs as $(PNR_RUN) SCRIPT.tcl, with its settings in the environment
PNR_RUN   = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
SIM_RUN   = $(SIM) sim
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Commands of the router's own, which every layout stage sources
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS_FILE = $(CURDIR)/$(LAYOUT_HOOKS)

# A stamp changes with the tool's version too
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION   = $(shell $(PNR) --version 2>/dev/null | head -1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Partitions are hardened apart, so the top reads them as black boxes
SYNTH_BOXES_pgp_top = pgp_dim pgp_buf
SYNTH_BOXES_pgp_dim =
SYNTH_BOXES_pgp_buf =

SYNTH_LIBS = $(SS_LIBS) $(SRAM_LIB)

$(BUILD)/%/1_synth.stamp: FORCE
	@$(STAMP) $@ @$(RTL_LIST) constraints/$*_func.sdc tools/synth.tcl \
	    --set "synth=$(SYNTH_VERSION)" \
	    --set "libs=$(notdir $(SYNTH_LIBS))" \
	    --set "dont_use=$(DONT_USE_CELLS)" \
	    --set "boxes=$(SYNTH_BOXES_$*)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@echo "synthesis: $* ($(THREADS) threads)"
	@start=$$(date +%s); \
	$(SYNTH_RUN) top $* files $(RTL_LIST) sdc constraints/$*_func.sdc sdc_dir $(SDC_HELPER_DIR) \
	    out $(BUILD)/$* threads $(THREADS) \
	    boxes "$(SYNTH_BOXES_$*)" libs "$(SYNTH_LIBS)" \
	    lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" rc $(PLATFORM_DIR)/setRC.tcl \
	    dont_use "$(DONT_USE_CELLS)" \
	    > $(BUILD)/$*/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; }; \
	echo "synthesis: $* took $$(( $$(date +%s) - start )) s"
	@cp constraints/$*_func.sdc $(BUILD)/$*/1_synth.sdc
	@[ -f $(BUILD)/$*/reports/synth_cells_first.txt ] \
	    || cp $(BUILD)/$*/reports/synth_cells.txt $(BUILD)/$*/reports/synth_cells_first.txt
	@cat $(BUILD)/$*/reports/synth_cells.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eq-LEVEL proves the synthesized netlist against the RTL, and eq-placed-LEVEL
# the netlist of the global placement, scan flops included
eq-%: $(BUILD)/%/1_synth.v
	@$(MAKE) --no-print-directory eq-run LEVEL=$* JOB=synth \
	    NETLIST=$(BUILD)/$*/1_synth.v

eq-placed-%: $(BUILD)/%/4_place_global.odb $(BUILD)/%/1_synth.v
	@mkdir -p $(BUILD)/$*/logs
	@DB_FILE=$(BUILD)/$*/4_place_global.odb NETLIST_FILE=$(BUILD)/$*/4_place_global.logic.v \
	    $(PNR_RUN) tools/write_netlist.tcl > $(BUILD)/$*/logs/4_place_global_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/4_place_global_netlist.log; exit 1; }
	@$(MAKE) --no-print-directory eq-run LEVEL=$* JOB=placed \
	    NETLIST=$(BUILD)/$*/4_place_global.logic.v

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
EQ_DIR    = $(realpath $(BUILD))/$(LEVEL)/eq_$(JOB)
EQ_WALL_S = 900
EQ_CLOCKS_pgp_top = core_clk cfg_clk
EQ_CLOCKS_pgp_dim = core_clk
EQ_CLOCKS_pgp_buf = core_clk
comma := ,
space := $(empty) $(empty)

eq-run:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    $(addprefix --blackbox ,$(SYNTH_BOXES_$(LEVEL))) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v -f $(RTL_LIST) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@$(PY) eq/prepare_netlist.py $(NETLIST) $(EQ_DIR)/in/net.v --drop scan_out
	@cp -r $(BUILD)/$(LEVEL)/synth_stages $(EQ_DIR)/in/stages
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
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: report.json"; \
	 } > $(EQ_DIR)/job.yaml
	@echo "equivalence: $(LEVEL) $(JOB) netlist against the RTL"
	@mkdir -p $(BUILD)/$(LEVEL)/logs
	@cd $(EQ_DIR) && start=$$(date +%s); $(EQUIV) --config job.yaml > eq.log 2>&1; \
	    status=$$?; tail -4 eq.log; cp eq.log ../logs/eq_$(JOB).log; \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: eq-run
