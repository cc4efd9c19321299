# ============================================================================
# signoff.mk : sign-off runs and own checks of revision B
# ============================================================================

ECO_LEVELS_DIR = $(ECO_OUT)/levels
ECO_CONFIGS    = pgp_buf-eco1 pgp_top-revb
ECO_REPORTS    = $(ECO_OUT)/pgp_top-revb/reports

# ----------------------------------------------------------------------------
# Levels of revision B
# ----------------------------------------------------------------------------

# The own checks read a build folder with one folder a level. Revision B's
# holds pgp_dim as built for revision A and the ECO folders of the others,
# with revision A's floorplan, which the ECOs leave as it was.
eco_level_links = mkdir -p $(ECO_LEVELS_DIR)/$(2) && \
                  for entry in $(abspath $(ECO_OUT)/$(1))/*; do ln -sfn $$entry $(ECO_LEVELS_DIR)/$(2)/; done && \
                  ln -sfn $(abspath $(ECO_BASE)/$(2))/2_floorplan.def $(ECO_LEVELS_DIR)/$(2)/2_floorplan.def

eco-levels: $(ECO_OUT)/pgp_top-revb/reports/clock_slow.txt $(ECO_OUT)/pgp_buf-eco1/abstract.done
	@rm -rf $(ECO_LEVELS_DIR)
	@mkdir -p $(ECO_LEVELS_DIR)
	@ln -sfn $(abspath $(ECO_BASE)/pgp_dim) $(ECO_LEVELS_DIR)/pgp_dim
	@$(call eco_level_links,pgp_buf-eco1,pgp_buf)
	@$(call eco_level_links,pgp_top-revb,pgp_top)
	@echo "eco: revision B levels in $(ECO_LEVELS_DIR)"

.PHONY: eco-levels

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The same checks as revision A's, on revision B's netlists, parasitics and
# RTL. A failed check does not stop the others.
ECO_OWN_CHECKS = eco-check eco-xreset-rtl eco-xreset-netlist \
                 eco-flat-timing-func eco-flat-timing-shift eco-targets

eco-checks: eco-levels
	@$(ECO_MAKE) -k $(ECO_OWN_CHECKS)

eco-xreset-rtl: $(ECO_REVB_LIST)
	@$(PY) scripts/check_xreset.py prepare rtl --rtl $(ECO_REVB_LIST) --work $(CHECK_WORK)/eco_xreset_rtl
	@cd $(CHECK_WORK)/eco_xreset_rtl && $(XRESET_SIM_rtl) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_xreset.py judge rtl --work $(CHECK_WORK)/eco_xreset_rtl \
	    --report $(ECO_REPORTS)/check_xreset_rtl.txt

eco-xreset-netlist:
	@$(PY) scripts/check_xreset.py prepare netlist --build $(ECO_LEVELS_DIR) --work $(CHECK_WORK)/eco_xreset_netlist
	@cd $(CHECK_WORK)/eco_xreset_netlist && $(XRESET_SIM_netlist) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_xreset.py judge netlist --build $(ECO_LEVELS_DIR) --work $(CHECK_WORK)/eco_xreset_netlist \
	    --report $(ECO_REPORTS)/check_xreset_netlist.txt

eco-flat-timing-func eco-flat-timing-shift: eco-flat-timing-%:
	@mkdir -p $(ECO_OUT)/pgp_top-revb/logs
	@FLAT_MODE=$* FLAT_BUILD=$(abspath $(ECO_LEVELS_DIR)) FLAT_REPORT=$(ECO_REPORTS)/check_flat_timing_$*.txt \
	    $(FLAT_TIMING_RUN) > $(ECO_OUT)/pgp_top-revb/logs/check_flat_timing_$*.log 2>&1 \
	    || { grep -i "error" $(ECO_OUT)/pgp_top-revb/logs/check_flat_timing_$*.log | tail -5; \
	         cat $(ECO_REPORTS)/check_flat_timing_$*.txt 2>/dev/null; exit 1; }
	@cat $(ECO_REPORTS)/check_flat_timing_$*.txt

eco-targets:
	@$(PY) scripts/check_targets.py --build $(ECO_LEVELS_DIR) --package $(ECO_REVB_RTL)/pgp_pkg.sv \
	    --report $(ECO_REPORTS)/check_targets.txt

.PHONY: eco-checks eco-xreset-rtl eco-xreset-netlist eco-flat-timing-func eco-flat-timing-shift eco-targets

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Revision B from revision A's layouts: both ECOs and the revision B
# testbench, one whole sign-off run of each configuration, then the own
# checks. A failed run does not stop
# the others, and the target fails at the end if any did.
signoff-revb:
	@$(ECO_MAKE) eco eco-tb
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	    signoff run $(SIGNOFF_CONFIGS)/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	    $(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/$$config/report.json runs/signoff/$$config.txt || status=1; \
	done; \
	$(ECO_MAKE) eco-checks || status=1; \
	exit $$status

.PHONY: signoff-revb
