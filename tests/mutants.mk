# Surviving mutants of the partition

# Mutants of the sign-off run of the shipping base revision that no bench run caught
# Each is rebuilt from its patch in tests/mutants on a copy of that revision's RTL.
# A mutant with a test below is killed by it, and every other one has to be proved
# equal to the RTL.
MUTANT_DIR := build/mutants
MUTANTS := 11 12 16 30 108 110
MUTANT_TEST_11 := reset_strobe_tb
MUTANT_TEST_108 := track_wrap_tb

mutant_files = $(patsubst $(FOLLOW_SRC)/%,$(MUTANT_DIR)/$(1)/src/%,$(FOLLOW_RTL_FILES))

.PHONY: mutants-settled $(addprefix mutant-,$(MUTANTS))

# Settle every mutant and list the verdicts
# A mutant's own target prints its verdict and keeps it, also when it fails, so
# that every mutant runs. This target then fails if any is neither proved nor killed.
mutants-settled: follow-sources $(addprefix mutant-,$(MUTANTS))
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
	cp -r $(FOLLOW_SRC)/rtl $(MUTANT_DIR)/$(1)/src/
	patch -d $(MUTANT_DIR)/$(1)/src -p1 --quiet --no-backup-if-mismatch < tests/mutants/mutant_$(1).patch
	! diff -rq $(FOLLOW_SRC)/rtl $(MUTANT_DIR)/$(1)/src/rtl > /dev/null
endef

# Prove a mutant equal to the RTL
define mutant_proved
mutant-$(1): follow-sources
	$$(call mutant_source,$(1))
	@echo "mutant $(1): proof against the RTL"
	@( $$(call mutant_proof,$(MUTANT_DIR)/$(1)/proof,$$(FOLLOW_RTL_FILES),$$(call mutant_files,$(1))) ) \
	  && echo "PASS mutant $(1): proved equal" > $(MUTANT_DIR)/$(1)/verdict \
	  || echo "FAIL mutant $(1): not proved, and no test kills it" > $(MUTANT_DIR)/$(1)/verdict
	@cat $(MUTANT_DIR)/$(1)/verdict
endef

# Kill a mutant by a test that the RTL passes and the mutant fails
define mutant_killed
mutant-$(1): follow-sources
	$$(call mutant_source,$(1))
	@echo "mutant $(1): $(2) on the RTL"
	@( $$(call simulate_mutant_test,$(2),$(MUTANT_DIR)/$(1)/rtl.log,$$(FOLLOW_RTL_FILES),$$(FOLLOW_SRC)) ) \
	  && tail -1 $(MUTANT_DIR)/$(1)/rtl.log | grep -q ' PASS$$$$'; echo $$$$? > $(MUTANT_DIR)/$(1)/rtl.status
	@echo "mutant $(1): $(2) on the mutant"
	@( $$(call simulate_mutant_test,$(2),$(MUTANT_DIR)/$(1)/mutant.log,$$(call mutant_files,$(1)),$$(FOLLOW_SRC)) ) \
	  && tail -1 $(MUTANT_DIR)/$(1)/mutant.log | grep -q ' FAIL$$$$'; echo $$$$? > $(MUTANT_DIR)/$(1)/mutant.status
	@if [ "$$$$(cat $(MUTANT_DIR)/$(1)/rtl.status)$$$$(cat $(MUTANT_DIR)/$(1)/mutant.status)" = 00 ]; then \
	  echo "PASS mutant $(1): killed by $(2)"; \
	else \
	  echo "FAIL mutant $(1): $(2) does not both pass on the RTL and fail on the mutant"; \
	fi > $(MUTANT_DIR)/$(1)/verdict
	@cat $(MUTANT_DIR)/$(1)/verdict
endef

$(foreach mutant,$(MUTANTS),$(eval $(if $(MUTANT_TEST_$(mutant)),$(call mutant_killed,$(mutant),$(MUTANT_TEST_$(mutant))),$(call mutant_proved,$(mutant)))))
