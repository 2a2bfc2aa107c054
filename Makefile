# Joint carrier phase recovery

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include checks.mk
include eco/eco.mk
include handoff.mk

SIGNOFF_OUT := build/signoff-runs
BENCH_DIR := build/bench

.PHONY: ci lint bench bench-forced-ref bench-compare ci-function ci-layout ci-early signoff clean handoff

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

# Compare the refinement with that of an earlier commit on the same draws
# The earlier RTL runs without the model, which it does not follow. The 200 kHz laser walk
# is compared by its symbol errors summed over several seeds, because single draws scatter
# widely, and the ramps of 10 and 12 eighths a symbol run by run. Other runs can be added to
# see their verdicts, as in
# make bench-compare COMPARE_COMMIT=42486b1 COMPARE_RUNS="+test=laser,+seed=13 +test=feedback,+seed=11".
comma := ,
COMPARE_COMMIT ?= 9f23bdd
COMPARE_SEEDS ?= 13 21 22 23 24 25
COMPARE_RUNS ?= $(foreach seed,$(COMPARE_SEEDS),+test=laser$(comma)+seed=$(seed)) $(filter +test=ramp%,$(call bench_runs))
COMPARE_RTL = build/compare/rtl-$(COMPARE_COMMIT)
COMPARE_DIR = build/compare/runs-$(COMPARE_COMMIT)

bench-compare:
	rm -rf $(COMPARE_RTL) $(COMPARE_DIR)
	mkdir -p $(COMPARE_RTL) $(COMPARE_DIR)
	for file in $$(git ls-tree --name-only $(COMPARE_COMMIT) rtl/); do \
	  git show $(COMPARE_COMMIT):$$file > $(COMPARE_RTL)/$$(basename $$file) || exit 1; \
	done
	{ ls $(COMPARE_RTL)/jcpr_pkg.sv; ls $(COMPARE_RTL)/*.sv | grep -v /jcpr_pkg.sv; grep -v '^rtl/' tb/jcpr_tb.f; } > $(COMPARE_DIR)/jcpr_tb.f
	$(call simulate_runs,$(COMPARE_DIR)/present,tb/jcpr_tb.f,$(COMPARE_RUNS),)
	$(call simulate_runs,$(COMPARE_DIR)/earlier,$(COMPARE_DIR)/jcpr_tb.f,$(COMPARE_RUNS),+model=off)
	@for run in $(COMPARE_RUNS); do \
	  log=$$(echo $$run | tr -d '+').log; \
	  echo "$$run: figure, present RTL, $(COMPARE_COMMIT)"; \
	  join -a 1 -a 2 -e none -o 0,1.2,2.2 \
	    <(sed -n 's/^FIGURE //p' $(COMPARE_DIR)/present/$$log | sort) \
	    <(sed -n 's/^FIGURE //p' $(COMPARE_DIR)/earlier/$$log | sort) | column -t | sed 's/^/  /'; \
	done
	@figure() { sed -n "s/^FIGURE $$1 //p" $(COMPARE_DIR)/$$2/$$(echo $$3 | tr -d '+').log | tail -1; }; \
	status=0; runs=0; present_total=0; earlier_total=0; \
	echo "200 kHz laser walk, symbol errors: seed, present RTL, $(COMPARE_COMMIT)"; \
	for run in $(filter +test=laser%,$(COMPARE_RUNS)); do \
	  present=$$(figure laser_200k_symbol_errors present $$run); \
	  earlier=$$(figure laser_200k_symbol_errors earlier $$run); \
	  if [ -z "$$present" ] || [ -z "$$earlier" ]; then echo "  $$run: no figure"; status=1; continue; fi; \
	  echo "  $${run##*seed=} $$present $$earlier"; \
	  runs=$$((runs + 1)); present_total=$$((present_total + present)); earlier_total=$$((earlier_total + earlier)); \
	done; \
	echo "  total $$present_total $$earlier_total"; \
	if [ $$runs -eq 0 ]; then echo "FAIL no laser run compared"; status=1; \
	elif [ $$present_total -gt $$earlier_total ]; then echo "FAIL laser walk: $$present_total symbol errors, more than $$earlier_total"; status=1; \
	else echo "PASS laser walk: $$present_total symbol errors over $$runs seeds, at most $$earlier_total"; fi; \
	for run in $(filter +test=ramp%,$(COMPARE_RUNS)); do \
	  for eighths in 10 12; do \
	    present=$$(figure ramp_$${eighths}_eighths_symbol_errors present $$run); \
	    earlier=$$(figure ramp_$${eighths}_eighths_symbol_errors earlier $$run); \
	    if [ -z "$$present" ] || [ -z "$$earlier" ]; then echo "FAIL $$run: no figure at $$eighths eighths"; status=1; \
	    elif [ $$present -gt $$earlier ]; then echo "FAIL $$run, $$eighths eighths: $$present symbol errors, more than $$earlier"; status=1; \
	    else echo "PASS $$run, $$eighths eighths: $$present symbol errors, at most $$earlier"; fi; \
	  done; \
	done; \
	exit $$status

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
