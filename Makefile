# ============================================================================
# Makefile  Portolan-TMO build, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include flow/metal_eco.mk
include checks.mk

PYTHON      ?= python3
SIGNOFF_OUT ?= build/signoff
# Flags of the full sign-off runs, such as --record or -j 8
SIGNOFF_FLAGS ?=

.PHONY: ci model cases cases-check bench bench-engine-selftest function function-engine function-top mutants \
        mutants-engine mutants-top early signoff signoff-engine signoff-top all \
        scan-selftest-stitch

# ===========================================================================
# Protocol models, outside CI
# ===========================================================================
model:
	model/murphi/run.sh

# ===========================================================================
# Test cases and testbench
# ===========================================================================
cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the generator writes for the committed
# RTL package, and must pass the model's own checks.  The floorplan and flat
# timing checks' cases beside them are written by hand.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/make_cases.py --output build/cases
	diff -r --exclude=floorplan --exclude=flat_timing --exclude=flat_clock --exclude=rc_fit \
	    --exclude=antenna_strict --exclude=views --exclude=metal_eco --exclude=spares --exclude=rc_signoff \
	    --exclude=scan_shift --exclude=mutants tests/cases build/cases
	$(PYTHON) model/portolan_model.py $(wildcard tests/cases/*.case) --package rtl/portolan_pkg.sv

bench:
	tb/run_bench.sh all

# The engine bench must fail on copies of a case with a wrong CRC, a wrong
# flush sum and a missing line
bench-engine-selftest:
	tb/engine_selftest.sh

# ===========================================================================
# Sign-off groups
# ===========================================================================
# Each group writes to a folder of its own, because a run empties its folder.
FUNCTION_CHECKS ?= lock,design,bench,coverage

function:
	$(call run_each,function-engine function-top)

function-engine:
	signoff run $(ENGINE_SIGNOFF) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(ENGINE).function

function-top:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(TOP).function

mutants:
	$(call run_each,mutants-engine mutants-top)

mutants-engine:
	signoff run $(ENGINE_SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/$(ENGINE).mutants

mutants-top:
	signoff run signoff/$(TOP).toml --only mutants --out $(SIGNOFF_OUT)/$(TOP).mutants

# Constraints at every level, each on its stitched DEF
early:
	$(call run_each,engine-early top-early)

# ===========================================================================
# Continuous integration
# ===========================================================================
# Every step runs even after an earlier one has failed, and the summary
# gives each step's verdict and wall time.  Sign-off's bench takes twelve
# runs at most, so the bench's full run list runs as a step of its own.  The engine's early sign-off is part of
# engine-ci, so only the top's follows.
CI_STEPS   ?= tools-check cases-check layer-rc-check floorplan-check-selftest check-antenna-strict-selftest \
              check-reset-x-rtl function bench check-mutant-ports check-mutant-ports-selftest \
              engine-ci floorplan-check-engine scan-selftest-stitch top-early floorplan-check-top-stitch \
              mutants
CI_SUMMARY := $(CHECKS_DIR)/ci_summary.txt

# The scan shift self-test on the stitched engine, the last stage CI builds
scan-selftest-stitch:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ENGINE_STAGE_CHECKED=scan_stitch \
	    check-scan-selftest

ci:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CI_SUMMARY)
	@failed=0; \
	 for step in $(CI_STEPS); do \
	   echo "ci: $$step"; \
	   start=$$(date +%s); \
	   if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then result=pass; \
	   else result=FAIL; failed=1; fi; \
	   printf '%-26s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_SUMMARY); \
	 done; \
	 echo "ci: summary"; cat $(CI_SUMMARY); \
	 exit $$failed

# ===========================================================================
# Full sign-off, outside CI
# ===========================================================================
# Rebuilds every result from the committed files: both levels through GDS
# and their sign-off, then the project's own checks.
signoff:
	$(call run_each,signoff-engine signoff-top checks)

signoff-engine: engine-signoff

signoff-top: engine-all top-all
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

all: signoff handoff
