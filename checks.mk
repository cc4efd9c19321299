# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

# Reports go to build/LEVEL/reports/check_*.txt. Every check exits non-zero
# on a fault, a missing input, a line it cannot read or a stopped run, and
# each is shown to fail on its case under tests/cases/ by check-cases.

include tools/checks.mk

BAD_SCAN_INPUTS  = --netlist tests/cases/bad_scan_chain/pgp_dim.v \
                   --chains tests/cases/bad_scan_chain/scan_chains.json
BAD_XRESET_FILES = tests/cases/bad_xreset/files.f
BAD_FLAT_SPEF    = tests/cases/bad_flat_timing/pgp_dim_cut.spef
# The reset gate of reg_ack (cfg_rst_n alone since release 1.5) takes 250 ps
# at SS on the release 1.5 top, so a bound of 150 ps must fail
BAD_RESET_BOUND_PS = 150
BAD_TARGETS      = tests/cases/bad_targets
BAD_GRID         = tests/cases/bad_grid
BAD_RESET_REACH  = tests/cases/bad_reset_reach/pgp_top.v
BAD_RESET_EDGES_TOP = tests/cases/bad_reset_edges/pgp_top.sv
BAD_HANDSHAKE_REPLACE = --replace rtl/pgp_top.sv=tests/cases/bad_handshake/pgp_top.sv \
                                  rtl/pgp_ctrl_port.sv=tests/cases/bad_handshake/pgp_ctrl_port.sv

# ----------------------------------------------------------------------------
# Scan chains in the netlist
# ----------------------------------------------------------------------------

$(addprefix check-scan-chains-,$(LEVELS)): check-scan-chains-%:
	@$(PY) scripts/check_scan_shift.py structure $*

check-scan-chains-case:
	@mkdir -p $(BUILD)/scratch/checks/bad_scan_chain
	@if $(PY) scripts/check_scan_shift.py structure pgp_dim $(BAD_SCAN_INPUTS) \
	        --report $(BUILD)/scratch/checks/bad_scan_chain/check_scan_chains.txt \
	        > $(BUILD)/bad_scan_chains.log 2>&1; then \
	    cat $(BUILD)/bad_scan_chains.log; echo "check-scan-chains: the bad chain case passed"; exit 1; \
	fi
	@tail -n 6 $(BUILD)/bad_scan_chains.log
	@echo "check-scan-chains: the bad chain case failed, as it must"

.PHONY: $(addprefix check-scan-chains-,$(LEVELS)) check-scan-chains-case

# ----------------------------------------------------------------------------
# Reset synchronizer outputs in the synthesized top
# ----------------------------------------------------------------------------

# Each output of a reset synchronizer with asynchronous assertion may reach,
# through logic, only a plain register stage of its own clock
RESET_REACH = $(PY) scripts/check_reset_reach.py --liberty $(SS_LIBS) $(SRAM_LIB)

check-reset-reach: $(BUILD)/pgp_top/1_synth.v
	@$(RESET_REACH) --netlist $(BUILD)/pgp_top/1_synth.v --report $(BUILD)/pgp_top/reports/check_reset_reach.txt

check-reset-reach-case:
	@mkdir -p $(BUILD)/scratch/checks
	@if $(RESET_REACH) --netlist $(BAD_RESET_REACH) --report $(BUILD)/scratch/checks/bad_reset_reach.txt \
	        > $(BUILD)/bad_reset_reach.log 2>&1; then \
	    cat $(BUILD)/bad_reset_reach.log; echo "check-reset-reach: the bad netlist case passed"; exit 1; \
	fi
	@grep -q "FAIL .*through logic" $(BUILD)/bad_reset_reach.log \
	    || { cat $(BUILD)/bad_reset_reach.log; echo "check-reset-reach: the bad netlist case failed for another reason"; exit 1; }
	@cat $(BUILD)/bad_reset_reach.log
	@echo "check-reset-reach: the bad netlist case failed, as it must"

.PHONY: check-reset-reach check-reset-reach-case

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

check-targets:
	@$(PY) scripts/check_targets.py

check-targets-case:
	@mkdir -p $(BUILD)/scratch/checks
	@if $(PY) scripts/check_targets.py --build $(BAD_TARGETS) --package $(BAD_TARGETS)/pgp_pkg.sv \
	        --report $(BUILD)/scratch/checks/bad_targets.txt > $(BUILD)/bad_targets.log 2>&1; then \
	    cat $(BUILD)/bad_targets.log; echo "check-targets: the bad targets case passed"; exit 1; \
	fi
	@grep -c -e "FAIL" -e "over" $(BUILD)/bad_targets.log > /dev/null
	@tail -n 4 $(BUILD)/bad_targets.log
	@echo "check-targets: the bad targets case failed, as it must"

.PHONY: check-targets check-targets-case

# ----------------------------------------------------------------------------
# Power grid of an ECO
# ----------------------------------------------------------------------------

# The rule that runs the check on each ECO is in eco/layout.mk
check-grid-case:
	@mkdir -p $(BUILD)/scratch/checks
	@if $(PY) eco/layout/check_grid.py $(BAD_GRID)/start.def $(BAD_GRID)/final.def --macros pgp_dim pgp_buf \
	        --report $(BUILD)/scratch/checks/bad_grid.txt > $(BUILD)/bad_grid.log 2>&1; then \
	    cat $(BUILD)/bad_grid.log; echo "check-grid: the bad grid case passed"; exit 1; \
	fi
	@grep -q "^FAIL" $(BUILD)/bad_grid.log || { cat $(BUILD)/bad_grid.log; echo "check-grid: the bad grid case did not run"; exit 1; }
	@cat $(BUILD)/bad_grid.log
	@echo "check-grid: the bad grid case failed, as it must"

.PHONY: check-grid-case

# ----------------------------------------------------------------------------
# Worst paths in a sign-off excerpt
# ----------------------------------------------------------------------------

excerpt-case:
	@mkdir -p $(BUILD)/scratch/checks
	@if $(PY) scripts/signoff_excerpt.py tests/cases/bad_excerpt/report.json $(BUILD)/scratch/checks/bad_excerpt.txt \
	        > $(BUILD)/bad_excerpt.log 2>&1; then \
	    cat $(BUILD)/bad_excerpt.log; echo "excerpt: the cut report case passed"; exit 1; \
	fi
	@grep -q "setup.rpt, path 1 is cut short" $(BUILD)/bad_excerpt.log || \
	    { cat $(BUILD)/bad_excerpt.log; echo "excerpt: the cut report case failed for another reason"; exit 1; }
	@cat $(BUILD)/bad_excerpt.log
	@echo "excerpt: the cut report case failed, as it must"

.PHONY: excerpt-case

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# A failed check does not stop the others, and the target fails at the end
CHECKS = $(addprefix check-scan-chains-,$(LEVELS)) \
         $(addprefix check-scan-shift-,$(LEVELS)) \
         check-xreset-rtl check-xreset-netlist \
         check-reset-reach check-reset-edges check-handshake \
         check-flat-timing-func check-flat-timing-shift \
         check-targets

CHECK_CASES = check-scan-chains-case check-scan-shift-case check-xreset-case \
              check-flat-timing-case check-flat-timing-reset-case check-targets-case \
              check-grid-case handoff-sdc-case excerpt-case \
              check-reset-reach-case check-reset-edges-case check-handshake-case

checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECKS)

check-cases: $(CHECK_CASES)

.PHONY: checks check-cases
