# One-line faults of the package

# The bench's model imports rtl/jcpr_pkg.sv as the design does, so a fault in
# the package changes both alike and the comparison at the ports passes. Two
# checks stand beside it. The package check (tests/package_tb.sv) holds every
# figure and angle table entry of the package to tests/jcpr_spec_pkg.sv, the
# specification's rules for them. The specification's model is a copy of the
# model that imports that package instead, and every design.json run compares
# the RTL with it. Each patch in tests/faults changes one line of the package.
# The package check must fail on each, and where a run is named below, that run
# on the specification's model must fail with the port error named, while both
# pass on the RTL.
FAULT_DIR := build/faults
SPEC_MODEL_DIR := $(FAULT_DIR)/spec-model
PACKAGE_FAULTS := $(basename $(notdir $(wildcard tests/faults/*.patch)))
FAULT_PORT_RUN_fine_cos_12 := +test=slips,+seed=3
FAULT_PORT_ERROR_fine_cos_12 := dm_sym
FAULT_PORT_RUN_fine_sin_31 := +test=slips,+seed=3
FAULT_PORT_ERROR_fine_sin_31 := dm_sym
FAULT_PORT_RUN_metric_shift := +test=workload,+seed=1
FAULT_PORT_ERROR_metric_shift := eq_phase
FAULT_PORT_RUN_metric_w := +test=workload,+seed=1
FAULT_PORT_ERROR_metric_w := eq_phase
FAULT_PORT_RUN_phase_shift := +test=workload,+seed=1
FAULT_PORT_ERROR_phase_shift := eq_phase
FAULT_PORT_RUN_threshold_max := +test=registers,+then=delay,+seed=5
FAULT_PORT_ERROR_threshold_max := prdata
FAULT_PORT_RUN_threshold_reset := +test=registers,+then=delay,+seed=5
FAULT_PORT_ERROR_threshold_reset := prdata
SPEC_MODEL_FILES = models/ICGx1_ASAP7_75t_R.v $(wildcard models/fakeregfile_*.v) tests/jcpr_spec_pkg.sv \
  $(SPEC_MODEL_DIR)/jcpr_model_part.sv $(SPEC_MODEL_DIR)/jcpr_model.sv tb/jcpr_random.sv tb/jcpr_tb.sv

.PHONY: package-faults package-check bench-spec-model $(addprefix fault-,$(PACKAGE_FAULTS))

# Check the RTL, settle every fault and list the verdicts
# Each fault's target keeps its verdict, also when it fails, so that every
# fault runs. This target fails if the RTL fails either check or a fault is
# not found.
package-faults: $(addprefix fault-,$(PACKAGE_FAULTS))
	@status=0; \
	$(MAKE) --no-print-directory package-check || status=1; \
	$(MAKE) --no-print-directory bench-spec-model || status=1; \
	echo "package-faults: verdicts of $(words $(PACKAGE_FAULTS)) faults"; \
	[ $(words $(PACKAGE_FAULTS)) -gt 0 ] || { echo "FAIL no fault in tests/faults"; status=1; }; \
	for fault in $(PACKAGE_FAULTS); do \
	  cat $(FAULT_DIR)/$$fault/verdict 2>/dev/null || echo "FAIL fault $$fault: no verdict"; \
	  grep -qs '^PASS' $(FAULT_DIR)/$$fault/verdict || status=1; \
	done; \
	exit $$status

# Copy the model onto the specification's package
$(SPEC_MODEL_DIR)/%.sv: tb/%.sv
	mkdir -p $(dir $@)
	sed 's/\<jcpr_pkg\>/jcpr_spec_pkg/g' $< > $@
	grep -q 'import jcpr_spec_pkg::\*;' $@

# Check the RTL's package
package-check:
	@echo "package check: rtl/jcpr_pkg.sv"
	@( $(call simulate_package_check,$(FAULT_DIR)/rtl/package.log,rtl/jcpr_pkg.sv) ) \
	  && tail -1 $(FAULT_DIR)/rtl/package.log | grep -q '^PACKAGE PASS$$'

# Compare the RTL with the specification's model in every bench run
bench-spec-model: $(SPEC_MODEL_DIR)/jcpr_model_part.sv $(SPEC_MODEL_DIR)/jcpr_model.sv
	@status=0; \
	for run in $(call bench_runs); do \
	  echo "specification's model: bench run $$run on the RTL"; \
	  log=$(FAULT_DIR)/rtl/$$(echo $$run | tr -d '+,=').log; \
	  ( $(call simulate_fault_bench,$$run,$$log,$(BASE_RTL_FILES) $(SPEC_MODEL_FILES)) ) \
	    && tail -1 $$log | grep -q '^BENCH PASS$$' || status=1; \
	done; \
	exit $$status

# Apply one fault, which must change the RTL, and run its checks
$(addprefix fault-,$(PACKAGE_FAULTS)): fault-%: $(SPEC_MODEL_DIR)/jcpr_model_part.sv $(SPEC_MODEL_DIR)/jcpr_model.sv
	rm -rf $(FAULT_DIR)/$*
	mkdir -p $(FAULT_DIR)/$*/src
	cp -r rtl $(FAULT_DIR)/$*/src/
	patch -d $(FAULT_DIR)/$*/src -p1 --quiet --no-backup-if-mismatch < tests/faults/$*.patch
	! diff -rq rtl $(FAULT_DIR)/$*/src/rtl > /dev/null
	@echo "fault $*: package check"
	@( $(call simulate_package_check,$(FAULT_DIR)/$*/package.log,$(FAULT_DIR)/$*/src/rtl/jcpr_pkg.sv) ) \
	  && tail -1 $(FAULT_DIR)/$*/package.log | grep -q '^PACKAGE FAIL$$'; echo $$? > $(FAULT_DIR)/$*/package.status
	@if [ -z "$(FAULT_PORT_RUN_$*)" ]; then echo 0 > $(FAULT_DIR)/$*/port.status; else \
	  echo "fault $*: bench run $(FAULT_PORT_RUN_$*) on the specification's model"; \
	  ( $(call simulate_fault_bench,$(FAULT_PORT_RUN_$*),$(FAULT_DIR)/$*/port.log,$(addprefix $(FAULT_DIR)/$*/src/,$(BASE_RTL_FILES)) $(SPEC_MODEL_FILES)) ) \
	    && tail -1 $(FAULT_DIR)/$*/port.log | grep -q '^BENCH FAIL$$' \
	    && grep -q '^ERROR: cycle [0-9]*: $(FAULT_PORT_ERROR_$*) ' $(FAULT_DIR)/$*/port.log; echo $$? > $(FAULT_DIR)/$*/port.status; \
	fi
	@if [ "$$(cat $(FAULT_DIR)/$*/package.status)$$(cat $(FAULT_DIR)/$*/port.status)" = 00 ]; then \
	  echo "PASS fault $*: found by the package check$(if $(FAULT_PORT_RUN_$*), and by $(FAULT_PORT_ERROR_$*) at the ports in $(FAULT_PORT_RUN_$*))"; \
	elif [ "$$(cat $(FAULT_DIR)/$*/package.status)" != 0 ]; then \
	  echo "FAIL fault $*: the package check does not fail on it"; \
	else \
	  echo "FAIL fault $*: $(FAULT_PORT_RUN_$*) on the specification's model does not fail with $(FAULT_PORT_ERROR_$*)"; \
	fi > $(FAULT_DIR)/$*/verdict
	@cat $(FAULT_DIR)/$*/verdict
