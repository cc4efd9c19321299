# ============================================================================
# cases.mk : revision B testbench on faulty patched RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

REVB_CASE_CONFIG = signoff/cases/pgp_buf-revb-bad.toml
REVB_CASE_WORK   = $(BUILD)/scratch/revbcase
REVB_CASE_DIR    = tests/cases/bad_revb
REVB_CASES       = lane_order flush_precedence stall_level

# faulty file of each case, and its changed lines against the patched file
REVB_FILE_lane_order        = pgp_allocator.sv
REVB_FILE_flush_precedence  = pgp_allocator.sv
REVB_FILE_stall_level       = pgp_reg_block.sv
REVB_LINES_lane_order       = 2
REVB_LINES_flush_precedence = 4
REVB_LINES_stall_level      = 2

# runs that hold the check aimed at each fault, as sign-off names them
REVB_CATCH_lane_order       = test=skewed,revision=B
REVB_CATCH_flush_precedence = test=skewed,revision=B
REVB_CATCH_stall_level      = test=registers,revision=B

REVB_CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Correct patched RTL
# ----------------------------------------------------------------------------

# The same configuration on the design of ECO 1 must pass every run, so a
# harness that fails on any input can't pass for a catch.
eco-tb-case-good: eco-rtl eco-tb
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
	@signoff run $(REVB_CASE_CONFIG) -D case=$* -D design=designs/cases/pgp_buf-revb-$*.json \
	    --only design,bench -j $(THREADS) --out $(REVB_CASE_WORK)/$* \
	    > $(REVB_CASE_WORK)/$*.log 2>&1; \
	    status=$$?; \
	    log=$(REVB_CASE_WORK)/$*.log; \
	    grep -e '^PASS' -e '^FAIL' $$log; \
	    if [ $$status -ne 1 ] || ! grep -q '^PASS  design' $$log || ! grep -q '^FAIL  bench' $$log; then \
	        tail -n 3 $$log; \
	        echo "eco-tb-case-$*: the testbench did not build and run to a bench failure"; \
	        exit 1; \
	    fi; \
	    if grep '^ *fail ' $$log | grep -v '^ *fail run/'; then \
	        echo "eco-tb-case-$*: the bench failed outside its runs"; \
	        exit 1; \
	    fi; \
	    grep '^ *fail run/' $$log | sed 's#^ *fail run/\([^:]*\): .*; see \(.*\)$$#\1 \2#' \
	        | while read -r run run_log; do \
	            line=$$(grep -m 1 -e '^ERROR' -e '%Error' "$$run_log" || tail -n 1 "$$run_log"); \
	            echo "  $$run: $$line"; \
	        done; \
	    for run in $(REVB_CATCH_$*); do \
	        grep -q "^ *fail run/$$run: " $$log \
	            || { echo "eco-tb-case-$*: run $$run passed on the faulty RTL"; exit 1; }; \
	    done
	@echo "eco-tb-case-$*: the faulty RTL fails run $(REVB_CATCH_$*), as it must"

.PHONY: $(addprefix eco-tb-case-,$(REVB_CASES))

# ----------------------------------------------------------------------------
# All cases
# ----------------------------------------------------------------------------

# One sign-off at a time, and a failed case does not stop the others
eco-tb-cases: eco-rtl eco-tb
	@failed=""; \
	for case in good $(REVB_CASES); do \
	    $(REVB_CASE_MAKE) eco-tb-case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-tb-cases: failed:$$failed"; exit 1; fi
	@echo "eco-tb-cases: the patched RTL passes, and every faulty case fails its runs"

.PHONY: eco-tb-cases
