# ============================================================================
# cases.mk : revision B and A1 testbenches on faulty RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

REVB_CASE_CONFIG = signoff/cases/pgp_buf-revb-bad.toml
REVB_CASE_WORK   = $(BUILD)/scratch/revbcase
REVB_CASE_DIR    = tests/cases/bad_revb
REVB_CASES       = lane_order flush_precedence stall_level shared_clear

# faulty file of each case, and its changed lines against the patched file
REVB_FILE_lane_order        = pgp_allocator.sv
REVB_FILE_flush_precedence  = pgp_allocator.sv
REVB_FILE_stall_level       = pgp_reg_block.sv
REVB_FILE_shared_clear      = pgp_allocator.sv
REVB_LINES_lane_order       = 2
REVB_LINES_flush_precedence = 4
REVB_LINES_stall_level      = 2
REVB_LINES_shared_clear     = 2

# runs that hold the check aimed at each fault, as sign-off names them
REVB_CATCH_lane_order       = test=skewed,revision=B
REVB_CATCH_flush_precedence = test=skewed,revision=B
REVB_CATCH_stall_level      = test=registers,revision=B
REVB_CATCH_shared_clear     = test=skewed,revision=B

# error that the loss monitor must report, where a case aims at it
REVB_SHOWN_shared_clear     = lane 3 lost more than 11 bank grants in a row at the allocator

REVB_CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Losses at the allocator
# ----------------------------------------------------------------------------

# The bound of design review case S4 is measured by a monitor bound into the
# allocator's RTL, which sign-off's bench may not hold. It runs in the
# simulator of the project's own checks, on the promotion sequence alone. A
# run that does not print the losses measured at the allocator fails.
REVB_LOSS_WORK    = $(BUILD)/scratch/revbloss
REVB_LOSS_MONITOR = $(ECO_REVB_TB)/pgp_loss_monitor.sv
REVB_LOSS_MODELS  = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeram_256x128.sv
REVB_MEASURED     = longest runs of losses .* at the allocator
REVB_LOSS_ERROR   = bank grants in a row at the allocator

# $(1) design file, $(2) name of the run
revb_loss_run = mkdir -p $(REVB_LOSS_WORK)/$(2) && \
    { for model in $(REVB_LOSS_MODELS); do realpath $$model; done; \
      $(PY) -c "import json, sys; design = json.load(open(sys.argv[1])); \
                print('\n'.join(design['files'] + design['bench']['files']))" $(1) | xargs realpath; \
      realpath $(REVB_LOSS_MONITOR); } > $(REVB_LOSS_WORK)/$(2)/files.f && \
    ( cd $(REVB_LOSS_WORK)/$(2) && $(REVB_LOSS_SIM) +test=promotion +revision=B +period_ns=0.888 > sim.log 2>&1 ); \
    grep -h "$(REVB_MEASURED)" $(REVB_LOSS_WORK)/$(2)/sim.log \
        || { tail -n 5 $(REVB_LOSS_WORK)/$(2)/sim.log; echo "$(2): the losses at the allocator were not measured"; exit 1; }

# The promotion sequence with the monitor on the RTL of ECO 1. Sign-off's
# faults check runs it on a copy with the shared_clear fault planted.
eco-loss-monitor: eco-rtl eco-tb
	@$(call revb_loss_run,designs/pgp_buf-eco1.json,eco1)
	@grep -q "^BENCH PASS" $(REVB_LOSS_WORK)/eco1/sim.log \
	    || { grep "^ERROR.*$(REVB_LOSS_ERROR)" $(REVB_LOSS_WORK)/eco1/sim.log; \
	         grep "^ERROR" $(REVB_LOSS_WORK)/eco1/sim.log | grep -v "$(REVB_LOSS_ERROR)" | head -n 5; \
	         echo "eco-loss-monitor: the promotion sequence with the loss monitor fails on the patched RTL"; exit 1; }
	@echo "eco-loss-monitor: the promotion sequence passes with the loss monitor on the patched RTL"

.PHONY: eco-loss-monitor

# ----------------------------------------------------------------------------
# Faulty design run
# ----------------------------------------------------------------------------

# The bench must build, and fail in its runs alone, among them every run
# aimed at the fault. The first error of each failed run is printed.
# $(1) case, $(2) design file, $(3) runs that must fail, $(4) target
revb_case_run = signoff run $(REVB_CASE_CONFIG) -D case=$(1) -D design=$(2) \
	    --only design,bench -j $(THREADS) --out $(REVB_CASE_WORK)/$(1) \
	    > $(REVB_CASE_WORK)/$(1).log 2>&1; \
	    status=$$?; \
	    log=$(REVB_CASE_WORK)/$(1).log; \
	    grep -e '^PASS' -e '^FAIL' $$log; \
	    if [ $$status -ne 1 ] || ! grep -q '^PASS  design' $$log || ! grep -q '^FAIL  bench' $$log; then \
	        tail -n 3 $$log; \
	        echo "$(4): the testbench did not build and run to a bench failure"; \
	        exit 1; \
	    fi; \
	    if grep '^ *fail ' $$log | grep -v '^ *fail run/'; then \
	        echo "$(4): the bench failed outside its runs"; \
	        exit 1; \
	    fi; \
	    grep '^ *fail run/' $$log | sed 's|^ *fail run/\([^:]*\): .*; see \(.*\)$$|\1 \2|' \
	        | while read -r run run_log; do \
	            line=$$(grep -m 1 -e '^ERROR' -e '%Error' "$$run_log" || tail -n 1 "$$run_log"); \
	            echo "  $$run: $$line"; \
	        done; \
	    for run in $(3); do \
	        grep -q "^ *fail run/$$run: " $$log \
	            || { echo "$(4): run $$run passed on the faulty RTL"; exit 1; }; \
	    done

# ----------------------------------------------------------------------------
# Correct patched RTL
# ----------------------------------------------------------------------------

# The same configuration on the design of ECO 1 must pass every run, so a
# harness that fails on any input can't pass for a catch.
eco-tb-case-good: eco-rtl eco-tb eco-loss-monitor
	@mkdir -p $(REVB_CASE_WORK)
	@signoff run $(REVB_CASE_CONFIG) -D case=good -D design=designs/pgp_buf-eco1.json \
	    --only design,bench -j $(THREADS) --out $(REVB_CASE_WORK)/good \
	    > $(REVB_CASE_WORK)/good.log 2>&1; \
	    status=$$?; \
	    grep -e '^PASS' -e '^FAIL' -e '^ *fail ' $(REVB_CASE_WORK)/good.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS  design' $(REVB_CASE_WORK)/good.log \
	         || ! grep -q '^PASS  bench' $(REVB_CASE_WORK)/good.log; then \
	        tail -n 3 $(REVB_CASE_WORK)/good.log; \
	        echo "eco-tb-case-good: the revision B testbench does not pass on the patched RTL"; \
	        exit 1; \
	    fi
	@echo "eco-tb-case-good: every run passes on the patched RTL"

.PHONY: eco-tb-case-good

# ----------------------------------------------------------------------------
# Faulty patched RTL
# ----------------------------------------------------------------------------

# A case must be the patched RTL with its one file swapped, and that file
# must differ from the patched one in the fault alone. Otherwise a stale
# copy would be tested in place of the current revision B.
$(addprefix eco-tb-case-,$(REVB_CASES)): eco-tb-case-%: eco-rtl eco-tb
	@mkdir -p $(REVB_CASE_WORK)
	@sed 's#"build/eco/revb/rtl/$(REVB_FILE_$*)"#"$(REVB_CASE_DIR)/$*/$(REVB_FILE_$*)"#' designs/pgp_buf-eco1.json \
	    | diff -q - designs/cases/pgp_buf-revb-$*.json > /dev/null \
	    || { echo "eco-tb-case-$*: designs/cases/pgp_buf-revb-$*.json is not the ECO 1 design with $(REVB_FILE_$*) swapped"; exit 1; }
	@changed=$$(diff $(ECO_REVB_RTL)/$(REVB_FILE_$*) $(REVB_CASE_DIR)/$*/$(REVB_FILE_$*) | grep -c '^[<>]'); \
	    [ "$$changed" -eq $(REVB_LINES_$*) ] \
	    || { echo "eco-tb-case-$*: $(REVB_FILE_$*) differs from the patched file in $$changed lines, not $(REVB_LINES_$*)"; exit 1; }
	@$(call revb_case_run,$*,designs/cases/pgp_buf-revb-$*.json,$(REVB_CATCH_$*),eco-tb-case-$*)
	@if [ -n "$(REVB_SHOWN_$*)" ]; then \
	    $(call revb_loss_run,designs/cases/pgp_buf-revb-$*.json,$*); \
	    grep -h "$(REVB_SHOWN_$*)" $(REVB_LOSS_WORK)/$*/sim.log \
	        || { echo "eco-tb-case-$*: the loss monitor does not report '$(REVB_SHOWN_$*)'"; exit 1; }; \
	fi
	@echo "eco-tb-case-$*: the faulty RTL fails run $(REVB_CATCH_$*), as it must"

.PHONY: $(addprefix eco-tb-case-,$(REVB_CASES))

# ----------------------------------------------------------------------------
# Revision A1 testbench
# ----------------------------------------------------------------------------

# With +revision=A1 the bench takes STALL from revision B and the bank grant
# from revision A. It must pass on the A1 RTL and fail on the RTL of either
# other revision, and on a STALL bit that does not hold until written.
REVA1_CONFIG = signoff/pgp_top-reva1.toml
REVA1_CASES  = revb_rtl reva_rtl stall_level

REVA1_CATCH_revb_rtl    = test=skewed,revision=A1
REVA1_CATCH_reva_rtl    = test=registers,revision=A1
REVA1_CATCH_stall_level = test=registers,revision=A1

eco-tb-a1-case-good: eco-rtl eco-tb
	@mkdir -p $(REVB_CASE_WORK)
	@signoff run $(REVA1_CONFIG) --only design,bench -j $(THREADS) --out $(REVB_CASE_WORK)/a1_good \
	    > $(REVB_CASE_WORK)/a1_good.log 2>&1; \
	    status=$$?; \
	    grep -e '^PASS' -e '^FAIL' -e '^ *fail ' $(REVB_CASE_WORK)/a1_good.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS  design' $(REVB_CASE_WORK)/a1_good.log \
	         || ! grep -q '^PASS  bench' $(REVB_CASE_WORK)/a1_good.log; then \
	        tail -n 3 $(REVB_CASE_WORK)/a1_good.log; \
	        echo "eco-tb-a1-case-good: the revision A1 testbench does not pass on the A1 RTL"; \
	        exit 1; \
	    fi
	@echo "eco-tb-a1-case-good: every run passes on the A1 RTL"

# Every run of a case design must be an A1 run, or a revision B run could
# fail for the wrong reason.
$(addprefix eco-tb-a1-case-,$(REVA1_CASES)): eco-tb-a1-case-%: eco-rtl eco-tb
	@mkdir -p $(REVB_CASE_WORK)
	@runs=$$(grep -c '"+test=[^"]* +revision=A1"' designs/cases/pgp_buf-reva1-$*.json); \
	    [ "$$runs" -eq 12 ] \
	    || { echo "eco-tb-a1-case-$*: designs/cases/pgp_buf-reva1-$*.json has $$runs of 12 runs with +revision=A1"; exit 1; }
	@$(call revb_case_run,a1_$*,designs/cases/pgp_buf-reva1-$*.json,$(REVA1_CATCH_$*),eco-tb-a1-case-$*)
	@echo "eco-tb-a1-case-$*: the A1 testbench fails run $(REVA1_CATCH_$*), as it must"

.PHONY: eco-tb-a1-case-good $(addprefix eco-tb-a1-case-,$(REVA1_CASES))

# ----------------------------------------------------------------------------
# All cases
# ----------------------------------------------------------------------------

# One sign-off at a time, and a failed case does not stop the others
eco-tb-cases: eco-rtl eco-tb
	@failed=""; \
	for target in $(addprefix eco-tb-case-,good $(REVB_CASES)) $(addprefix eco-tb-a1-case-,good $(REVA1_CASES)); do \
	    $(REVB_CASE_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-tb-cases: failed:$$failed"; exit 1; fi
	@echo "eco-tb-cases: the patched and A1 RTL pass, and every faulty case fails its runs"

.PHONY: eco-tb-cases
