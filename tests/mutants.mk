# Surviving mutants of the partition and the top

# Mutants of the sign-off run of the shipping base revision that no bench run caught
# Each is rebuilt from its patch in tests/mutants on a copy of that revision's RTL.
# A mutant with a test below is killed by it, and every other one has to be proved
# equal to the RTL.
MUTANT_DIR := build/mutants
MUTANTS := 11 12 15 29 91 102 112
MUTANT_TEST_11 := reset_strobe_tb
MUTANT_TEST_91 := forced_ref_tb
MUTANT_TEST_102 := first_fill_tb
MUTANT_FORMAL := 15 112

MUTANT_SRC := .
mutant_files = $(addprefix $(MUTANT_DIR)/$(1)/src/,$(BASE_RTL_FILES))

.PHONY: mutants-settled mutants-formal-negative $(addprefix mutant-,$(MUTANTS)) $(addprefix mutant-negative-,$(MUTANT_FORMAL))

# Settle every mutant and list the verdicts
# A mutant's own target prints its verdict and keeps it, also when it fails, so
# that every mutant runs. This target then fails if any is neither proved nor killed.
mutants-settled: $(addprefix mutant-,$(MUTANTS))
	@echo "mutants-settled: verdicts of $(words $(MUTANTS)) mutants"
	@status=0; \
	for mutant in $(MUTANTS); do \
	  cat $(MUTANT_DIR)/$$mutant/verdict 2>/dev/null || echo "FAIL mutant $$mutant: no verdict"; \
	  grep -qs '^PASS' $(MUTANT_DIR)/$$mutant/verdict || status=1; \
	done; \
	exit $$status

# Copy the revision's RTL and apply one mutant's patch, which must change it
define mutant_source
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/src
	cp -r $(MUTANT_SRC)/rtl $(MUTANT_DIR)/$(1)/src/
	patch -d $(MUTANT_DIR)/$(1)/src -p1 --quiet --no-backup-if-mismatch < tests/mutants/mutant_$(1).patch
	! diff -rq $(MUTANT_SRC)/rtl $(MUTANT_DIR)/$(1)/src/rtl > /dev/null
endef

# Prove a mutant equal to the RTL
define mutant_proved
mutant-$(1):
	$$(call mutant_source,$(1))
	@echo "mutant $(1): proof against the RTL"
	@( $$(call mutant_proof,$(MUTANT_DIR)/$(1)/proof,$$(BASE_RTL_FILES),$$(call mutant_files,$(1))) ) \
	  && echo "PASS mutant $(1): proved equal" > $(MUTANT_DIR)/$(1)/verdict \
	  || echo "FAIL mutant $(1): not proved, and no test kills it" > $(MUTANT_DIR)/$(1)/verdict
	@cat $(MUTANT_DIR)/$(1)/verdict
endef

# Kill a mutant by a test that the RTL passes and the mutant fails
define mutant_killed
mutant-$(1):
	$$(call mutant_source,$(1))
	@echo "mutant $(1): $(2) on the RTL"
	@( $$(call simulate_mutant_test,$(2),$(MUTANT_DIR)/$(1)/rtl.log,$$(BASE_RTL_FILES),$$(MUTANT_SRC)) ) \
	  && tail -1 $(MUTANT_DIR)/$(1)/rtl.log | grep -q ' PASS$$$$'; echo $$$$? > $(MUTANT_DIR)/$(1)/rtl.status
	@echo "mutant $(1): $(2) on the mutant"
	@( $$(call simulate_mutant_test,$(2),$(MUTANT_DIR)/$(1)/mutant.log,$$(call mutant_files,$(1)),$$(MUTANT_SRC)) ) \
	  && tail -1 $(MUTANT_DIR)/$(1)/mutant.log | grep -q ' FAIL$$$$'; echo $$$$? > $(MUTANT_DIR)/$(1)/mutant.status
	@if [ "$$$$(cat $(MUTANT_DIR)/$(1)/rtl.status)$$$$(cat $(MUTANT_DIR)/$(1)/mutant.status)" = 00 ]; then \
	  echo "PASS mutant $(1): killed by $(2)"; \
	else \
	  echo "FAIL mutant $(1): $(2) does not both pass on the RTL and fail on the mutant"; \
	fi > $(MUTANT_DIR)/$(1)/verdict
	@cat $(MUTANT_DIR)/$(1)/verdict
endef

# Prove a mutant equal to the RTL from reset with SymbiYosys
# The proof runs on the revision's RTL with the assertions of the mutant's
# harness in tests/formal bound into the partition. The harness says why its
# assertions show the mutant equal to the RTL.
define mutant_formal
mutant-$(1):
	$$(call mutant_source,$(1))
	@echo "mutant $(1): formal proof against the RTL from reset"
	@( $$(call formal_inputs,$(1),proof,$(MUTANT_DIR)/$(1)/src) && $$(call formal_run,$(1),proof) ) \
	  || echo "mutant $(1): the proof could not be set up or run"
	@$$(call formal_verdict,$(1)) > $(MUTANT_DIR)/$(1)/verdict
	@cat $(MUTANT_DIR)/$(1)/verdict
endef

$(foreach mutant,$(MUTANTS),$(eval $(if $(filter $(mutant),$(MUTANT_FORMAL)),$(call mutant_formal,$(mutant)),$(if $(MUTANT_TEST_$(mutant)),$(call mutant_killed,$(mutant),$(MUTANT_TEST_$(mutant))),$(call mutant_proved,$(mutant))))))

# Formal proofs of mutants
# Mutants 15 and 112 are equal to the RTL only from reset, which the proof of
# mutant_proof did not decide in its budget. SymbiYosys proves them on the RTL
# instead, from a reset state: the state after an edge with the registered
# reset low, with every register without a reset holding any value. The
# search lanes, the metric alignment and the symbol, estimate and valid delay
# lines are black boxes whose outputs take any value on every step, and the
# clock gates are the revision's cell model, run with multiclock on. The proof
# is k-induction (smtbmc with yices), with its base case and induction step
# side by side. One engine only: in release run r29, sby stayed on for the
# whole budget after an answer while it stopped the other engines (record r29).
# Only sby's PASS settles a mutant: a failed setup, an error, a counterexample,
# an undecided proof or the end of the budget is a FAIL. A run prints sby's
# progress and keeps the whole log as TASK.log in its folder.
FORMAL_DIR := build/formal
FORMAL_BUDGET_S ?= 600
FORMAL_RTL := jcpr_pkg jcpr_clock_gate jcpr_refine jcpr_part
FORMAL_BOXES := jcpr_search_lane jcpr_metric_align jcpr_symbol_delay jcpr_estimate_delay jcpr_valid_delay

# A copy of the revision's RTL with one mutant's patch: $(call formal_mutant_source,MUTANT,DIR)
define formal_mutant_source
	rm -rf $(2) && mkdir -p $(2) && cp -r $(MUTANT_SRC)/rtl $(2)/ && \
	patch -d $(2) -p1 --quiet --no-backup-if-mismatch < tests/mutants/mutant_$(1).patch && \
	! diff -rq $(MUTANT_SRC)/rtl $(2)/rtl > /dev/null
endef

# Inputs of one sby task: $(call formal_inputs,MUTANT,TASK,MUTANT_SOURCE_DIR)
# Writes the black-box stubs from the revision's port lists, the mutant's own
# inputs and checks (formal_inputs_MUTANT), and TASK.sby: the mutant's sby file
# with a [files] section of the sources.
define formal_inputs
	rm -rf $(FORMAL_DIR)/$(1)/$(2) $(FORMAL_DIR)/$(1)/$(2)-in $(FORMAL_DIR)/$(1)/$(2).log $(FORMAL_DIR)/$(1)/$(2).sby && \
	mkdir -p $(FORMAL_DIR)/$(1)/$(2)-in && \
	for module in $(FORMAL_BOXES); do \
	  { echo "(* blackbox *)" && sed -n '/^module/,/^);/p' $(MUTANT_SRC)/rtl/$$module.sv && echo "endmodule"; } || exit 1; \
	done > $(FORMAL_DIR)/$(1)/$(2)-in/blackboxes.sv && \
	[ "$$(grep -c '^);$$' $(FORMAL_DIR)/$(1)/$(2)-in/blackboxes.sv)" = "$(words $(FORMAL_BOXES))" ] && \
	! grep -vE '^(\(\* blackbox \*\)|module [a-z0-9_]+( \()?|  import jcpr_pkg::\*;|\(|  (input|output) .*|\);|endmodule)$$' \
	  $(FORMAL_DIR)/$(1)/$(2)-in/blackboxes.sv && \
	$(call formal_inputs_$(1),$(FORMAL_DIR)/$(1)/$(2)-in,$(3)) && \
	{ cat tests/formal/mutant_$(1).sby && echo && echo "[files]" && \
	  readlink -f $(addprefix $(MUTANT_SRC)/rtl/,$(addsuffix .sv,$(FORMAL_RTL))) $(MUTANT_SRC)/models/ICGx1_ASAP7_75t_R.v \
	    $(FORMAL_DIR)/$(1)/$(2)-in/* tests/formal/mutant_$(1)_check.sv; } > $(FORMAL_DIR)/$(1)/$(2).sby
endef

# Mutant 15: the two saturation functions, word for word from the RTL and the
# mutant, and a check that the mutant calls saturate_mutated only on lane 0
# of subcarrier 2 and changes no file but jcpr_refine.sv and jcpr_part.sv
define formal_inputs_15
	[ "$$(diff -rq $(MUTANT_SRC)/rtl $(2)/rtl | wc -l)" = 2 ] && \
	grep -qF 'jcpr_refine #(.SUBCARRIER(k)) u_refine (' $(2)/rtl/jcpr_part.sv && \
	grep -qF '(SUBCARRIER == 2 && p == 0) ? saturate_mutated(-part_i) : saturate(-part_i)' $(2)/rtl/jcpr_refine.sv && \
	[ "$$(grep -c 'saturate_mutated(' $(2)/rtl/jcpr_refine.sv)" = 2 ] && \
	{ sed -n '/^  function automatic logic \[7:0\] saturate(/,/^  endfunction/p' $(MUTANT_SRC)/rtl/jcpr_refine.sv && \
	  sed -n '/^  function automatic logic \[7:0\] saturate_mutated(/,/^  endfunction/p' $(2)/rtl/jcpr_refine.sv; \
	} > $(1)/mutant_15_functions.svh && \
	[ "$$(grep -c '^  endfunction$$' $(1)/mutant_15_functions.svh)" = 2 ]
endef

# Mutant 112: a check that the mutant counts as its harness does and changes
# nothing else, and that settle_count has no reader in the RTL but its own
# update and settled (declaration, reset, increment and compare)
define formal_inputs_112
	[ "$$(diff -rq $(MUTANT_SRC)/rtl $(2)/rtl | wc -l)" = 1 ] && \
	grep -qF "settle_count <= (settle_count ^ SETTLE_W'(4)) + 1'b1;" $(2)/rtl/jcpr_part.sv && \
	[ "$$(grep -lw settle_count $(MUTANT_SRC)/rtl/*.sv)" = "$(MUTANT_SRC)/rtl/jcpr_part.sv" ] && \
	[ "$$(grep -cw settle_count $(MUTANT_SRC)/rtl/jcpr_part.sv)" = 4 ] && \
	grep -qF "assign settled = (settle_count == SETTLE_W'(SETTLE_EDGES));" $(MUTANT_SRC)/rtl/jcpr_part.sv
endef

# Run one sby task: $(call formal_run,MUTANT,TASK)
# Prints sby's progress lines and keeps its whole output in TASK.log, which
# ends with sby's exit status (124 where the budget ran out).
define formal_run
	echo "mutant $(1): sby task $(2), up to $(FORMAL_BUDGET_S) s" && \
	{ timeout --kill-after=60 $(FORMAL_BUDGET_S) sby -f -d $(FORMAL_DIR)/$(1)/$(2) $(FORMAL_DIR)/$(1)/$(2).sby $(2); \
	  echo "sby exit status $$?"; } 2>&1 | tee $(FORMAL_DIR)/$(1)/$(2).log \
	  | grep --line-buffered -E 'ERROR|Trying induction in step|Checking assertions in step|waiting for solver|Status:|summary:|DONE|sby exit status' \
	  | sed -u 's/^/  /'; \
	grep -q '^sby exit status' $(FORMAL_DIR)/$(1)/$(2).log
endef

# Verdict of a proof: $(call formal_verdict,MUTANT)
define formal_verdict
	log=$(FORMAL_DIR)/$(1)/proof.log; \
	if grep -qx 'sby exit status 0' $$log 2>/dev/null && grep -q 'DONE (PASS, rc=0)' $$log; then \
	  engine=$$(sed -nE 's/.*summary: engine_[0-9]+ \(([^)]*)\) returned (PASS|pass for induction)$$/\1/p' $$log | head -1); \
	  seconds=$$(sed -nE 's/.*summary: Elapsed clock time .*\(([0-9]+)\)$$/\1/p' $$log | tail -1); \
		  echo "PASS mutant $(1): proved equal from reset by k-induction ($${engine:-sby}, $$seconds s)"; \
	else \
	  echo "FAIL mutant $(1): not proved ($$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $$log 2>/dev/null | tail -1 || true) $$(tail -1 $$log 2>/dev/null || echo 'no log'))"; \
	fi
endef

# Verdict of a run with a false invariant: $(call formal_refuted,MUTANT)
# It passes only where sby ends FAIL with a counterexample from the start
# state (not an induction step) that breaks the assertion marked in the harness.
define formal_refuted
	log=$(FORMAL_DIR)/$(1)/negative.log; \
	line=$$(grep -n 'negative run: this assertion fails' tests/formal/mutant_$(1)_check.sv | cut -d: -f1); \
	if [ -n "$$line" ] && grep -qx 'sby exit status 2' $$log 2>/dev/null && grep -q 'DONE (FAIL, rc=2)' $$log \
	   && awk -v at=" at mutant_$(1)_check.sv:$$line." -f tests/formal/refuted.awk $$log; then \
	  engine=$$(sed -nE 's/.*summary: engine_[0-9]+ \(([^)]*)\) returned FAIL( for basecase)?$$/\1/p' $$log | head -1); \
	  seconds=$$(sed -nE 's/.*summary: Elapsed clock time .*\(([0-9]+)\)$$/\1/p' $$log | tail -1); \
	  echo "PASS mutant $(1) negative: the false invariant fails with a counterexample ($${engine:-sby}, $$seconds s)"; \
	else \
	  echo "FAIL mutant $(1) negative: the false invariant was not refuted ($$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $$log 2>/dev/null | tail -1 || true) $$(tail -1 $$log 2>/dev/null || echo 'no log'))"; \
	fi
endef

# Run each formal proof with a false invariant, which must fail
# A mutant's own target prints its verdict and keeps it in its folder; this
# target then fails if any false invariant was not refuted.
mutants-formal-negative: $(addprefix mutant-negative-,$(MUTANT_FORMAL))
	@echo "mutants-formal-negative: verdicts of $(words $(MUTANT_FORMAL)) runs with a false invariant"
	@status=0; \
	for mutant in $(MUTANT_FORMAL); do \
	  cat $(FORMAL_DIR)/$$mutant/negative.verdict 2>/dev/null || echo "FAIL mutant $$mutant negative: no verdict"; \
	  grep -qs '^PASS' $(FORMAL_DIR)/$$mutant/negative.verdict || status=1; \
	done; \
	exit $$status

define mutant_formal_negative
mutant-negative-$(1):
	@echo "mutant $(1): proof with a false invariant, which must fail"
	@( $$(call formal_mutant_source,$(1),$(FORMAL_DIR)/$(1)/negative-src) \
	   && $$(call formal_inputs,$(1),negative,$(FORMAL_DIR)/$(1)/negative-src) && $$(call formal_run,$(1),negative) ) \
	  || echo "mutant $(1): the run with a false invariant could not be set up or run"
	@$$(call formal_refuted,$(1)) > $(FORMAL_DIR)/$(1)/negative.verdict
	@cat $(FORMAL_DIR)/$(1)/negative.verdict
endef

$(foreach mutant,$(MUTANT_FORMAL),$(eval $(call mutant_formal_negative,$(mutant))))
