# ============================================================================
# checks.mk : simulator and timer rules of the project's own checks
# ============================================================================

# Time limits in seconds; a run that is stopped fails its check
CHECK_SIM_SECONDS    = 600
CHECK_TIMING_SECONDS = 900

CHECK_WORK = $(BUILD)/scratch/checks

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Netlists run from X, without timing, so that only the chains decide
SCAN_SIM = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_scan_tb -nospecify

$(addprefix check-scan-shift-,$(LEVELS)): check-scan-shift-%:
	@$(PY) scripts/check_scan_shift.py prepare $* --work $(CHECK_WORK)/scan_$*
	@cd $(CHECK_WORK)/scan_$* && $(SCAN_SIM) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_scan_shift.py judge $* --work $(CHECK_WORK)/scan_$*

check-scan-shift-case:
	@mkdir -p $(CHECK_WORK)/bad_scan_chain
	@if { $(PY) scripts/check_scan_shift.py prepare pgp_dim $(BAD_SCAN_INPUTS) --work $(CHECK_WORK)/bad_scan_chain \
	      && ( cd $(CHECK_WORK)/bad_scan_chain && $(SCAN_SIM) > sim.log 2>&1 ) \
	      && $(PY) scripts/check_scan_shift.py judge pgp_dim $(BAD_SCAN_INPUTS) --work $(CHECK_WORK)/bad_scan_chain \
	           --report $(CHECK_WORK)/bad_scan_chain/check_scan_shift.txt; } > $(BUILD)/bad_scan_shift.log 2>&1; then \
	    cat $(BUILD)/bad_scan_shift.log; echo "check-scan-shift: the bad chain case passed"; exit 1; \
	fi
	@tail -n 7 $(BUILD)/bad_scan_shift.log
	@echo "check-scan-shift: the bad chain case failed, as it must"

.PHONY: $(addprefix check-scan-shift-,$(LEVELS)) check-scan-shift-case

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

XRESET_SIM_rtl     = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_xreset_tb
XRESET_SIM_netlist = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_xreset_tb -nospecify

check-xreset-rtl check-xreset-netlist: check-xreset-%:
	@$(PY) scripts/check_xreset.py prepare $* --work $(CHECK_WORK)/xreset_$*
	@cd $(CHECK_WORK)/xreset_$* && $(XRESET_SIM_$*) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(PY) scripts/check_xreset.py judge $* --work $(CHECK_WORK)/xreset_$*

check-xreset-case:
	@mkdir -p $(CHECK_WORK)/bad_xreset
	@if { $(PY) scripts/check_xreset.py prepare rtl --rtl $(BAD_XRESET_FILES) --work $(CHECK_WORK)/bad_xreset \
	      && ( cd $(CHECK_WORK)/bad_xreset && $(XRESET_SIM_rtl) > sim.log 2>&1 ) \
	      && $(PY) scripts/check_xreset.py judge rtl --work $(CHECK_WORK)/bad_xreset \
	           --report $(CHECK_WORK)/bad_xreset/check_xreset.txt; } > $(BUILD)/bad_xreset.log 2>&1; then \
	    cat $(BUILD)/bad_xreset.log; echo "check-xreset: the bad reset case passed"; exit 1; \
	fi
	@head -n 12 $(BUILD)/bad_xreset.log | tail -n 8
	@echo "check-xreset: the bad reset case failed, as it must"

.PHONY: check-xreset-rtl check-xreset-netlist check-xreset-case

# ----------------------------------------------------------------------------
# Reset edges at the register handshake
# ----------------------------------------------------------------------------

# The bench's reset runs with the edge checkers bound; the simulator's exit
# status fails the check only on a crash or a stop, and the judge reads the
# logs
RESET_EDGES_SIM = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_tb

reset_edges_runs = cd $(1) && for test in $$(cat tests.txt); do \
	    $(RESET_EDGES_SIM) +test=$$test > $$test.log 2>&1 || { tail -5 $$test.log; exit 1; }; \
	done

check-reset-edges:
	@$(PY) scripts/check_reset_edges.py prepare --work $(CHECK_WORK)/reset_edges
	@$(call reset_edges_runs,$(CHECK_WORK)/reset_edges)
	@$(PY) scripts/check_reset_edges.py judge --work $(CHECK_WORK)/reset_edges \
	    --report $(BUILD)/pgp_top/reports/check_reset_edges.txt

check-reset-edges-case:
	@$(PY) scripts/check_reset_edges.py prepare --work $(CHECK_WORK)/bad_reset_edges \
	    --replace rtl/pgp_top.sv=$(BAD_RESET_EDGES_TOP)
	@$(call reset_edges_runs,$(CHECK_WORK)/bad_reset_edges)
	@if $(PY) scripts/check_reset_edges.py judge --work $(CHECK_WORK)/bad_reset_edges \
	        --report $(CHECK_WORK)/bad_reset_edges/check_reset_edges.txt > $(BUILD)/bad_reset_edges.log 2>&1; then \
	    cat $(BUILD)/bad_reset_edges.log; echo "check-reset-edges: the bad top case passed"; exit 1; \
	fi
	@grep -q "between edges" $(BUILD)/bad_reset_edges.log \
	    || { cat $(BUILD)/bad_reset_edges.log; echo "check-reset-edges: the bad top case failed for another reason"; exit 1; }
	@head -n 8 $(BUILD)/bad_reset_edges.log
	@echo "check-reset-edges: the bad top case failed, as it must"

.PHONY: check-reset-edges check-reset-edges-case

# ----------------------------------------------------------------------------
# Register handshake against core resets
# ----------------------------------------------------------------------------

# The handshake bench at each cfg_clk period of runs.txt; the simulator's exit
# status fails the check only on a crash or a stop, and the judge reads the
# logs
HANDSHAKE_SIM = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_handshake_tb

handshake_runs = cd $(1) && while read -r name args; do \
	    $(HANDSHAKE_SIM) $$args > $$name.log 2>&1 || { tail -5 $$name.log; exit 1; }; \
	done < runs.txt

check-handshake:
	@$(PY) scripts/check_handshake.py prepare --work $(CHECK_WORK)/handshake
	@$(call handshake_runs,$(CHECK_WORK)/handshake)
	@$(PY) scripts/check_handshake.py judge --work $(CHECK_WORK)/handshake \
	    --report $(BUILD)/pgp_top/reports/check_handshake.txt

check-handshake-case:
	@$(PY) scripts/check_handshake.py prepare --work $(CHECK_WORK)/bad_handshake $(BAD_HANDSHAKE_REPLACE)
	@$(call handshake_runs,$(CHECK_WORK)/bad_handshake)
	@if $(PY) scripts/check_handshake.py judge --work $(CHECK_WORK)/bad_handshake \
	        --report $(CHECK_WORK)/bad_handshake/check_handshake.txt > $(BUILD)/bad_handshake.log 2>&1; then \
	    cat $(BUILD)/bad_handshake.log; echo "check-handshake: the bad handshake case passed"; exit 1; \
	fi
	@grep -q "^FAIL " $(BUILD)/bad_handshake.log \
	    || { cat $(BUILD)/bad_handshake.log; echo "check-handshake: the bad handshake case failed for another reason"; exit 1; }
	@grep -e "^FAIL " -e "request never acknowledged" -e "second reg_ack" $(BUILD)/bad_handshake.log
	@echo "check-handshake: the bad handshake case failed, as it must"

.PHONY: check-handshake check-handshake-case

# ----------------------------------------------------------------------------
# Bank grant losses at the allocator (revision B)
# ----------------------------------------------------------------------------

REVB_LOSS_SIM = timeout $(CHECK_SIM_SECONDS) $(SIM_RUN) -f files.f --top pgp_tb

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The router's own timer reads the hierarchy in seconds, where the open
# timer takes minutes; scripts/flat_timing.tcl runs in either.
FLAT_TIMING_RUN = timeout $(CHECK_TIMING_SECONDS) $(PNR_RUN) scripts/flat_timing.tcl

check-flat-timing-func check-flat-timing-shift: check-flat-timing-%:
	@mkdir -p $(BUILD)/pgp_top/logs
	@FLAT_MODE=$* FLAT_REPORT=$(BUILD)/pgp_top/reports/check_flat_timing_$*.txt \
	    $(FLAT_TIMING_RUN) > $(BUILD)/pgp_top/logs/check_flat_timing_$*.log 2>&1 \
	    || { grep -i "error" $(BUILD)/pgp_top/logs/check_flat_timing_$*.log | tail -5; \
	         cat $(BUILD)/pgp_top/reports/check_flat_timing_$*.txt 2>/dev/null; exit 1; }
	@cat $(BUILD)/pgp_top/reports/check_flat_timing_$*.txt

check-flat-timing-case:
	@mkdir -p $(CHECK_WORK)
	@if FLAT_MODE=func FLAT_SPEF_u_dim3=$(BAD_FLAT_SPEF) FLAT_REPORT=$(CHECK_WORK)/bad_flat_timing.txt \
	        $(FLAT_TIMING_RUN) > $(BUILD)/bad_flat_timing.log 2>&1; then \
	    cat $(CHECK_WORK)/bad_flat_timing.txt; echo "check-flat-timing: the bad parasitics case passed"; exit 1; \
	fi
	@head -n 5 $(CHECK_WORK)/bad_flat_timing.txt
	@echo "check-flat-timing: the bad parasitics case failed, as it must"

check-flat-timing-reset-case:
	@mkdir -p $(CHECK_WORK)
	@if FLAT_MODE=func FLAT_RESET_BOUND_PS=$(BAD_RESET_BOUND_PS) FLAT_REPORT=$(CHECK_WORK)/bad_reset_gate.txt \
	        $(FLAT_TIMING_RUN) > $(BUILD)/bad_reset_gate.log 2>&1; then \
	    cat $(CHECK_WORK)/bad_reset_gate.txt; echo "check-flat-timing: the short reset bound case passed"; exit 1; \
	fi
	@tail -n 5 $(CHECK_WORK)/bad_reset_gate.txt
	@echo "check-flat-timing: the short reset bound case failed, as it must"

.PHONY: check-flat-timing-func check-flat-timing-shift check-flat-timing-case check-flat-timing-reset-case
