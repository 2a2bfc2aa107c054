# Joint carrier phase recovery

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include checks.mk
include eco/eco.mk
include handoff.mk

SIGNOFF_OUT := build/signoff-runs
BENCH_DIR := build/bench

.PHONY: ci lint bench bench-forced-ref ci-function ci-layout ci-early signoff clean handoff

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-LATCH --top-module jcpr \
	  $(RTL_FILES) models/ICGx1_ASAP7_75t_R.v models/fakeregfile_*.v

# Run every bench run in the simulator
bench:
	$(call simulate_bench,$(BENCH_DIR))

# Turn a partition by forced slip references, as pilots will
bench-forced-ref:
	$(call simulate_forced_ref,$(BENCH_DIR),$(RTL_FILES))

# Check the function by sign-off: lock, design, bench, coverage and mutants
ci-function:
	signoff run signoff/jcpr_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/jcpr_part.function
	signoff run signoff/jcpr.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/jcpr.function

# Place the partition and hold it to the floorplan
ci-layout: place-part check-floorplan-part equivalence-part

# Check constraints and taps before routing
ci-early: $(PART_DIR)/place.def $(TOP_DIR)/synth/jcpr.v
	signoff run signoff/jcpr_part.toml --early $(PART_DIR)/place.def --out $(SIGNOFF_OUT)/jcpr_part.early
	signoff run signoff/jcpr.toml --early $(TOP_DIR)/synth/jcpr.v --out $(SIGNOFF_OUT)/jcpr.early

# Everything that CI runs
ci: lint ci-function ci-layout ci-early

# Rebuild both levels of both revisions to GDS, sign off each, then run the project's checks
# Each step runs even when an earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) gds-part abstract-part gds-top eco-part eco-top || status=1; \
	signoff run signoff/jcpr_part.toml --out $(SIGNOFF_OUT)/jcpr_part.full || status=1; \
	signoff run signoff/jcpr.toml --out $(SIGNOFF_OUT)/jcpr.full || status=1; \
	signoff run signoff/jcpr_part_pilot.toml --out $(SIGNOFF_OUT)/jcpr_part_pilot.full || status=1; \
	signoff run signoff/jcpr_pilot.toml --out $(SIGNOFF_OUT)/jcpr_pilot.full || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
