# Joint carrier phase recovery

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include checks.mk
include eco/eco.mk
include grade.mk
include tests/mutants.mk
include tests/faults.mk
include tests/wrap.mk
include handoff.mk

SIGNOFF_OUT := build/signoff-runs
BENCH_DIR := build/bench

.PHONY: ci lint bench bench-forced-ref bench-compare bench-compare-release laser-burst-case ci-function ci-layout ci-early signoff clean handoff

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
# The earlier RTL runs without the model, which it does not follow. The laser run's 200 kHz
# walk is compared draw by draw and in total, and the ramps of 10 and 12 eighths a symbol run
# by run. Other runs can be added to see their verdicts, as in
# make bench-compare COMPARE_COMMIT=42486b1 COMPARE_RUNS="+test=laser,+seed=13 +test=feedback,+seed=11".
comma := ,
# COMPARE_SOURCE names the tree of the present design, such as a patched copy of a revision,
# and a present figure above the earlier one fails the comparison unless COMPARE_JUDGE is 0.
COMPARE_COMMIT ?= 9f23bdd
COMPARE_SOURCE ?= .
COMPARE_JUDGE ?= 1
COMPARE_RUNS ?= $(filter +test=laser% +test=ramp%,$(call bench_runs))
COMPARE_NAME = $(COMPARE_COMMIT)$(if $(filter-out .,$(COMPARE_SOURCE)),-$(notdir $(COMPARE_SOURCE)))
COMPARE_RTL = build/compare/rtl-$(COMPARE_NAME)
COMPARE_DIR = build/compare/runs-$(COMPARE_NAME)
COMPARE_MORE = $(if $(filter 0,$(COMPARE_JUDGE)),MORE,FAIL)

bench-compare:
	rm -rf $(COMPARE_RTL) $(COMPARE_DIR)
	mkdir -p $(COMPARE_RTL) $(COMPARE_DIR)
	for file in $$(git ls-tree --name-only $(COMPARE_COMMIT) rtl/); do \
	  git show $(COMPARE_COMMIT):$$file > $(COMPARE_RTL)/$$(basename $$file) || exit 1; \
	done
	{ ls $(COMPARE_RTL)/jcpr_pkg.sv; ls $(COMPARE_RTL)/*.sv | grep -v /jcpr_pkg.sv; grep -v '^rtl/' tb/jcpr_tb.f; } > $(COMPARE_DIR)/jcpr_tb.f
	sed 's#^#$(COMPARE_SOURCE)/#' $(COMPARE_SOURCE)/tb/jcpr_tb.f > $(COMPARE_DIR)/present.f
	@echo "bench-compare: present design in $(COMPARE_SOURCE), earlier RTL of commit $(COMPARE_COMMIT)"
	$(call simulate_runs,$(COMPARE_DIR)/present,$(COMPARE_DIR)/present.f,$(COMPARE_RUNS),)
	$(call simulate_runs,$(COMPARE_DIR)/earlier,$(COMPARE_DIR)/jcpr_tb.f,$(COMPARE_RUNS),+model=off)
	@for run in $(COMPARE_RUNS); do \
	  log=$$(echo $$run | tr -d '+').log; \
	  echo "$$run: figure, present RTL, $(COMPARE_COMMIT)"; \
	  join -a 1 -a 2 -e none -o 0,1.2,2.2 \
	    <(sed -n 's/^FIGURE //p' $(COMPARE_DIR)/present/$$log | sort) \
	    <(sed -n 's/^FIGURE //p' $(COMPARE_DIR)/earlier/$$log | sort) | column -t | sed 's/^/  /'; \
	done
	@figure() { sed -n "s/^FIGURE $$1 //p" $(COMPARE_DIR)/$$2/$$(echo $$3 | tr -d '+').log | tail -1; }; \
	draws() { sed -n 's/^FIGURE laser_200k_\(.*\)_symbol_errors [0-9]*$$/\1/p' $(COMPARE_DIR)/$$1/$$(echo $$2 | tr -d '+').log \
	  | grep -vx total; }; \
	status=0; \
	for run in $(filter +test=laser%,$(COMPARE_RUNS)); do \
	  echo "$$run, 200 kHz laser walk, symbol errors: draw, present RTL, $(COMPARE_COMMIT)"; \
	  if [ "$$(draws present $$run)" != "$$(draws earlier $$run)" ] || [ -z "$$(draws present $$run)" ]; then \
	    echo "FAIL $$run: the two runs give different draws or none"; status=1; continue; \
	  fi; \
	  present_total=0; earlier_total=0; \
	  for draw in $$(draws present $$run); do \
	    present=$$(figure laser_200k_$${draw}_symbol_errors present $$run); \
	    earlier=$$(figure laser_200k_$${draw}_symbol_errors earlier $$run); \
	    echo "  $$draw $$present $$earlier"; \
	    present_total=$$((present_total + present)); earlier_total=$$((earlier_total + earlier)); \
	    if [ $$present -gt $$earlier ]; then echo "$(COMPARE_MORE) $$run, draw $$draw: $$present symbol errors, more than $$earlier"; status=$$((status | $(COMPARE_JUDGE))); fi; \
	  done; \
	  echo "  total $$present_total $$earlier_total"; \
	  if [ $$present_total -gt $$earlier_total ]; then echo "$(COMPARE_MORE) $$run, all draws: $$present_total symbol errors, more than $$earlier_total"; status=$$((status | $(COMPARE_JUDGE))); \
	  else echo "PASS $$run, all draws: $$present_total symbol errors, at most $$earlier_total"; fi; \
	done; \
	for run in $(filter +test=ramp%,$(COMPARE_RUNS)); do \
	  for eighths in 10 12; do \
	    present=$$(figure ramp_$${eighths}_eighths_symbol_errors present $$run); \
	    earlier=$$(figure ramp_$${eighths}_eighths_symbol_errors earlier $$run); \
	    if [ -z "$$present" ] || [ -z "$$earlier" ]; then echo "FAIL $$run: no figure at $$eighths eighths"; status=1; \
	    elif [ $$present -gt $$earlier ]; then echo "$(COMPARE_MORE) $$run, $$eighths eighths: $$present symbol errors, more than $$earlier"; status=$$((status | $(COMPARE_JUDGE))); \
	    else echo "PASS $$run, $$eighths eighths: $$present symbol errors, at most $$earlier"; fi; \
	  done; \
	done; \
	exit $$status

# Write the laser run's burst case, the common phase of the 200 kHz walk that release 1.0
# (commit 0060a20) draws for seed 13 in the simulator of make bench
# Release 1.0's testbench and RTL run in a copy, with a line that prints the common phase of
# each symbol of the walk added to the testbench. The copy must repeat release 1.0's 670
# symbol errors, or it drew another walk. The case is written once and kept.
BURST_COMMIT := 0060a20
BURST_DIR := build/laser-burst
BURST_CASE := tests/cases/laser_burst_seed13.txt

laser-burst-case:
	rm -rf $(BURST_DIR)
	mkdir -p $(BURST_DIR)
	for file in $$(git ls-tree -r --name-only $(BURST_COMMIT) rtl/ tb/ models/); do \
	  mkdir -p $(BURST_DIR)/$$(dirname $$file); \
	  git show $(BURST_COMMIT):$$file > $(BURST_DIR)/$$file || exit 1; \
	done
	sed -i '/- phase_pull \* (common_phase\[(index + 63) % 64\] - phase_centre);$$/a\        if (count_group == 1) $$display("WALK %0d %0.17e", symbols_in, common_phase[index]);' \
	  $(BURST_DIR)/tb/jcpr_tb.sv
	grep -c 'display("WALK' $(BURST_DIR)/tb/jcpr_tb.sv | grep -qx 1
	sed 's#^#$(BURST_DIR)/#' $(BURST_DIR)/tb/jcpr_tb.f > $(BURST_DIR)/jcpr_tb.f
	$(call simulate_runs,$(BURST_DIR)/runs,$(BURST_DIR)/jcpr_tb.f,+test=laser$(comma)+seed=13,)
	grep -q '^FIGURE laser_200k_symbol_errors 670$$' $(BURST_DIR)/runs/test=laser,seed=13.log
	mkdir -p $(dir $(BURST_CASE))
	{ echo "# Common phase in radians of each symbol of the laser run's 200 kHz walk, settle included,"; \
	  echo "# as the testbench and RTL of commit $(BURST_COMMIT) draw it for seed 13 in the simulator of make bench."; \
	  echo "# Generated by make laser-burst-case. Do not edit."; \
	  sed -n 's/^WALK [0-9]* //p' $(BURST_DIR)/runs/test=laser,seed=13.log; } > $(BURST_CASE)
	@echo "$(BURST_CASE): $$(grep -vc '^#' $(BURST_CASE)) symbols"

# Compare the shipping refinement on the same draws
# It is held to the refinement of commit 9f23bdd, as the specification's section "Phase
# following" asks, and compared with release 1.0's (commit 0060a20) for the record.
bench-compare-release:
	status=0; \
	$(MAKE) --no-print-directory bench-compare COMPARE_COMMIT=9f23bdd || status=1; \
	$(MAKE) --no-print-directory bench-compare COMPARE_COMMIT=0060a20 COMPARE_JUDGE=0 || status=1; \
	exit $$status

# Check the function by sign-off: lock, design, bench, coverage and mutants
# CI judges the base revision at both levels; make signoff runs every configuration.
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
ci: lint ci-function package-faults ci-layout ci-early

# Rebuild every level of every configuration to GDS, sign off each shipping one, then run the project's checks
# Each speed grade lays out its base and then the metal-only pilot ECO on the
# base's spare cells. Both grades are built side by side, the partitions are
# signed off before the tops, whose runs read the partitions' reports, and the
# whole sign-off runs go one at a time, since one of them could not start a
# bench script with another beside it. Then come the own checks, the
# comparison of the bench with earlier refinements, the accumulator wrap test
# on the sources and on the four final netlists, the proofs of the four
# partitions and of the mutant survivors, the package faults, and last the
# pilot proof on a copy with a changed base gate. Each step runs even when an
# earlier one fails, and the target fails if any did.
RELEASE_CONFIGURATIONS := jcpr_part jcpr jcpr_part_pilot jcpr_pilot
GRADE_CONFIGURATIONS := jcpr_part_$(GRADE) jcpr_$(GRADE) jcpr_part_$(GRADE)_pilot jcpr_$(GRADE)_pilot
SIGNOFF_CONFIGURATIONS := $(RELEASE_CONFIGURATIONS) $(GRADE_CONFIGURATIONS)
SIGNOFF_JOBS ?= 1
FOLLOWER_JOBS ?= 2

.PHONY: release-layouts signoff-partitions signoff-tops signoff-followers
release-layouts: gds-part abstract-part gds-top eco-part eco-top

signoff-run-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*.full

# Timing views of each partition for its top's sign-off, written from the
# parasitics of the partition's own sign-off run, so that the top is timed on
# the same extraction as the partition: $(call signoff_views,FLOW_FOLDER,PARTITION_CONFIGURATION,GRADE,TOP_CONFIGURATION)
define signoff_views
$(1)/jcpr_part/signoff-views/jcpr_part_slow.lib: $(SIGNOFF_OUT)/$(2).full/parasitics/SS.spef flow/lib/abstract.tcl
	$$(call timing_view_from,jcpr_part,slow,$(1)/jcpr_part,$(SIGNOFF_OUT)/$(2).full/parasitics,$(1)/jcpr_part/signoff-views,$(3))
	$$(call timing_view_from,jcpr_part,fast,$(1)/jcpr_part,$(SIGNOFF_OUT)/$(2).full/parasitics,$(1)/jcpr_part/signoff-views,$(3))
	$$(call timing_view_from,jcpr_part,typical,$(1)/jcpr_part,$(SIGNOFF_OUT)/$(2).full/parasitics,$(1)/jcpr_part/signoff-views,$(3))

signoff-run-$(4): $(1)/jcpr_part/signoff-views/jcpr_part_slow.lib
endef
# The folders are those that the sign-off configurations name, which a
# grade's inner make must not move.
$(eval $(call signoff_views,build/flow,jcpr_part,,jcpr))
$(eval $(call signoff_views,build/flow-pilot,jcpr_part_pilot,,jcpr_pilot))
$(eval $(call signoff_views,build/flow-$(GRADE),jcpr_part_$(GRADE),$(GRADE),jcpr_$(GRADE)))
$(eval $(call signoff_views,build/flow-$(GRADE)-pilot,jcpr_part_$(GRADE)_pilot,$(GRADE),jcpr_$(GRADE)_pilot))

signoff-partitions: $(addprefix signoff-run-,$(filter jcpr_part%,$(SIGNOFF_CONFIGURATIONS)))
signoff-tops: $(addprefix signoff-run-,$(filter-out jcpr_part%,$(SIGNOFF_CONFIGURATIONS)))

# Checks and proofs that read the layouts and the sign-off runs
# The proof of a copy with a changed gate runs after them, since it shares the
# netlist copy of equivalence-grade-pilot.
signoff-followers: checks check-eco-nets-negative check-opened-nets-negative bench-compare-release bench-grade \
  test-wrap test-wrap-final-netlists mutants-settled mutants-formal-negative package-faults \
  equivalence-base equivalence-pilot equivalence-grade equivalence-grade-pilot

signoff:
	status=0; \
	$(MAKE) -j2 release-layouts grade-layouts || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-partitions || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-tops || status=1; \
	$(MAKE) -k -j$(FOLLOWER_JOBS) signoff-followers || status=1; \
	$(MAKE) equivalence-grade-pilot-negative-base || status=1; \
	exit $$status

clean:
	rm -rf build/*
