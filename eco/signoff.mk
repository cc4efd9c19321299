# ============================================================================
# signoff.mk : sign-off runs and own checks of revisions B and A1
# ============================================================================

ECO_CONFIGS = pgp_buf-eco1 pgp_top-revb

# The own checks run on one revision at a time, revision B unless ECO_REV
# names another
ECO_REV ?= revb

ECO_TOP_revb     = pgp_top-revb
ECO_TOP_reva1    = pgp_top-reva1
ECO_RTL_revb     = $(ECO_REVB_RTL)
ECO_RTL_reva1    = $(ECO_REVA1_RTL)
ECO_LEVELS_revb  = $(ECO_OUT)/levels
ECO_LEVELS_reva1 = $(ECO_OUT)/levels-reva1

ECO_LEVELS_DIR = $(ECO_LEVELS_$(ECO_REV))
ECO_REPORTS    = $(ECO_OUT)/$(ECO_TOP_$(ECO_REV))/reports
ECO_CHECK_WORK = $(CHECK_WORK)/eco_$(ECO_REV)

# ----------------------------------------------------------------------------
# Levels of each revision
# ----------------------------------------------------------------------------

# The own checks read a build folder with one folder a level. Revision B's
# holds pgp_dim as built for revision A and the ECO folders of the others;
# revision A1's holds both partitions of revision A and its own top. Each
# takes revision A's floorplan, which the ECOs leave as it was.
eco_level_links = mkdir -p $(3)/$(2) && \
                  for entry in $(abspath $(ECO_OUT)/$(1))/*; do ln -sfn $$entry $(3)/$(2)/; done && \
                  ln -sfn $(abspath $(ECO_BASE)/$(2))/2_floorplan.def $(3)/$(2)/2_floorplan.def

eco-levels: $(ECO_OUT)/pgp_top-revb/reports/clock_slow.txt $(ECO_OUT)/pgp_buf-eco1/abstract.done
	@rm -rf $(ECO_LEVELS_revb)
	@mkdir -p $(ECO_LEVELS_revb)
	@ln -sfn $(abspath $(ECO_BASE)/pgp_dim) $(ECO_LEVELS_revb)/pgp_dim
	@$(call eco_level_links,pgp_buf-eco1,pgp_buf,$(ECO_LEVELS_revb))
	@$(call eco_level_links,pgp_top-revb,pgp_top,$(ECO_LEVELS_revb))
	@echo "eco: revision B levels in $(ECO_LEVELS_revb)"

eco-levels-reva1: $(ECO_OUT)/pgp_top-reva1/reports/clock_slow.txt
	@rm -rf $(ECO_LEVELS_reva1)
	@mkdir -p $(ECO_LEVELS_reva1)
	@ln -sfn $(abspath $(ECO_BASE)/pgp_dim) $(ECO_LEVELS_reva1)/pgp_dim
	@ln -sfn $(abspath $(ECO_BASE)/pgp_buf) $(ECO_LEVELS_reva1)/pgp_buf
	@$(call eco_level_links,pgp_top-reva1,pgp_top,$(ECO_LEVELS_reva1))
	@echo "eco: revision A1 levels in $(ECO_LEVELS_reva1)"

.PHONY: eco-levels eco-levels-reva1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The same checks as revision A's, on the netlists, parasitics and RTL of a
# revision. A failed check does not stop the others.
ECO_OWN_CHECKS = eco-xreset-rtl eco-xreset-netlist eco-flat-timing-func eco-flat-timing-shift eco-targets \
                 eco-handshake

eco-checks: eco-levels
	@$(ECO_MAKE) -k eco-check $(ECO_OWN_CHECKS) ECO_REV=revb

eco-checks-reva1: eco-levels-reva1
	@$(ECO_MAKE) -k eco-check-reva1 $(ECO_OWN_CHECKS) ECO_REV=reva1

eco-xreset-rtl: $(ECO_LISTS)
	@$(PY) scripts/check_xreset.py prepare rtl --rtl $(ECO_RTL_$(ECO_REV))/files.f --work $(ECO_CHECK_WORK)/xreset_rtl
	@cd $(ECO_CHECK_WORK)/xreset_rtl && $(XRESET_SIM_rtl) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_xreset.py judge rtl --work $(ECO_CHECK_WORK)/xreset_rtl \
	    --report $(ECO_REPORTS)/check_xreset_rtl.txt

eco-handshake: $(ECO_LISTS)
	@$(PY) scripts/check_handshake.py prepare --rtl $(ECO_RTL_$(ECO_REV))/files.f --work $(ECO_CHECK_WORK)/handshake
	@$(call handshake_runs,$(ECO_CHECK_WORK)/handshake)
	@$(PY) scripts/check_handshake.py judge --work $(ECO_CHECK_WORK)/handshake \
	    --report $(ECO_REPORTS)/check_handshake.txt

eco-xreset-netlist:
	@$(PY) scripts/check_xreset.py prepare netlist --build $(ECO_LEVELS_DIR) --work $(ECO_CHECK_WORK)/xreset_netlist
	@cd $(ECO_CHECK_WORK)/xreset_netlist && $(XRESET_SIM_netlist) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_xreset.py judge netlist --build $(ECO_LEVELS_DIR) --work $(ECO_CHECK_WORK)/xreset_netlist \
	    --report $(ECO_REPORTS)/check_xreset_netlist.txt

eco-flat-timing-func eco-flat-timing-shift: eco-flat-timing-%:
	@mkdir -p $(ECO_OUT)/$(ECO_TOP_$(ECO_REV))/logs
	@FLAT_MODE=$* FLAT_BUILD=$(abspath $(ECO_LEVELS_DIR)) FLAT_REPORT=$(ECO_REPORTS)/check_flat_timing_$*.txt \
	    $(FLAT_TIMING_RUN) > $(ECO_OUT)/$(ECO_TOP_$(ECO_REV))/logs/check_flat_timing_$*.log 2>&1 \
	    || { grep -i "error" $(ECO_OUT)/$(ECO_TOP_$(ECO_REV))/logs/check_flat_timing_$*.log | tail -5; \
	         cat $(ECO_REPORTS)/check_flat_timing_$*.txt 2>/dev/null; exit 1; }
	@cat $(ECO_REPORTS)/check_flat_timing_$*.txt

eco-targets:
	@$(PY) scripts/check_targets.py --build $(ECO_LEVELS_DIR) --package $(ECO_RTL_$(ECO_REV))/pgp_pkg.sv \
	    --report $(ECO_REPORTS)/check_targets.txt

.PHONY: eco-checks eco-checks-reva1 eco-xreset-rtl eco-xreset-netlist eco-flat-timing-func \
        eco-flat-timing-shift eco-targets eco-handshake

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
	    signoff run $(SIGNOFF_CONFIGS)/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	    $(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/$$config/report.json runs/signoff/$$config.txt || status=1; \
	done; \
	$(ECO_MAKE) eco-checks || status=1; \
	exit $$status

# Revision A1: its top on revision A's partitions, one whole sign-off run
# and the own checks
signoff-reva1:
	@$(ECO_MAKE) eco eco-tb
	@status=0; \
	signoff run $(SIGNOFF_CONFIGS)/pgp_top-reva1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(PY) scripts/signoff_excerpt.py $(BUILD)/signoff/pgp_top-reva1/report.json runs/signoff/pgp_top-reva1.txt \
	    || status=1; \
	$(ECO_MAKE) eco-checks-reva1 || status=1; \
	exit $$status

.PHONY: signoff-revb signoff-reva1
