# Tool command lines for the mutants of the partition and the top
# Each call is one shell command, so that a recipe can take its status.

MUTANT_THREADS := 4

# Proof of a mutant against the RTL: $(call mutant_proof,WORK_DIR,RTL_FILES,MUTANT_FILES)
# The mutated partition is synthesized with its stages and proved against the
# reference of the unmutated RTL after rst_n is held low for three edges. The
# registers are free and each design may power up in any state. The call prints
# the verdict lines and exits with the status of eqcheck, of which only 0 is a proof.
MUTANT_BUDGET_S ?= 300

define mutant_proof
	rm -rf $(1) && mkdir -p $(1)/in && \
	echo "mutant proof: synthesis of the mutant in $(1)" && \
	{ gatesyn tools/mutant_synth.tcl jcpr_part constraints/jcpr_part.func.sdc $(1)/synth $(1)/in/stages $(MUTANT_THREADS) "" $(3) \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 5; }; } && \
	cp $(1)/synth/jcpr_part.v $(1)/in/netlist.v && \
	echo "mutant proof: reference of the RTL" && \
	{ gatesyn ref --top jcpr_part --threads $(MUTANT_THREADS) $(addprefix --lib ,$(EQ_LIBS)) \
	    -o $(1)/in/ref.v --findings $(1)/ref.findings $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 5; }; } && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'jcpr_part'"; \
	  echo "verilog_design2_top: 'jcpr_part'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQ_LIBS); \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml && \
	echo "mutant proof: eqcheck, up to $(MUTANT_BUDGET_S) s" && \
	work=$$(readlink -f $(1)) && cd "$$work" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; sed -nE 's/^.*\[eqcheck\] ((Verdict|diagnosis).*)/  \1/p' "$$work/eqcheck.out" 2>/dev/null; \
	exit $$status
endef

# Testbench run of a mutant: $(call simulate_mutant_test,TESTBENCH,LOG,RTL_FILES,SOURCE_DIR)
# SOURCE_DIR gives the cell models and the partition and top models. The call prints the
# run's progress and its last line, which is the testbench's verdict, and exits
# with 1 where the simulator failed or the run ended without a verdict.
define simulate_mutant_test
	mkdir -p $(dir $(2)) && \
	poppy sim --top $(1) --seed 1 --threads $(MUTANT_THREADS) $(3) $(4)/models/ICGx1_ASAP7_75t_R.v $(4)/models/fakeregfile_*.v \
	  $(4)/tb/jcpr_model_part.sv $(4)/tb/jcpr_model.sv $(4)/tb/jcpr_random.sv tests/$(1).sv > $(2) 2>&1; \
	status=$$?; grep -E "^(phase|ERROR)" $(2) | head -12 | sed 's/^/  /'; echo "  $$(tail -1 $(2))"; \
	[ $$status -eq 0 ] && tail -1 $(2) | grep -qE " (PASS|FAIL)$$"
endef

# Bench run of a package fault: $(call simulate_fault_bench,RUN,LOG,FILES)
# RUN is a design.json entry with commas for spaces, and FILES every source of
# the run, design, cell models, model and testbench. The call prints the run's
# first errors and its last line, and exits with 1 where the simulator failed
# or the run ended without a verdict.
define simulate_fault_bench
	mkdir -p $(dir $(2)) && \
	args=$$(echo $(1) | tr ',' ' ') && \
	seed=$$(echo $$args | sed -n 's/.*seed=\([0-9]*\).*/\1/p') && \
	poppy sim --top jcpr_tb --seed $${seed:-1} --threads $(MUTANT_THREADS) $(3) $$args +period_ns=0.941 > $(2) 2>&1; \
	status=$$?; grep -E "^ERROR" $(2) | head -4 | sed 's/^/  /'; echo "  $$(tail -1 $(2))"; \
	[ $$status -eq 0 ] && tail -1 $(2) | grep -qE "^BENCH (PASS|FAIL)$$"
endef

# Check of a package against the specification: $(call simulate_package_check,LOG,PACKAGE_FILE)
# The call prints the check's findings and its last line, and exits with 1
# where the simulator failed or the check ended without a verdict.
define simulate_package_check
	mkdir -p $(dir $(1)) && \
	poppy sim --top package_tb --threads 1 $(2) tests/jcpr_spec_pkg.sv tests/package_tb.sv > $(1) 2>&1; \
	status=$$?; grep -E "^(package|ERROR)" $(1) | head -6 | sed 's/^/  /'; echo "  $$(tail -1 $(1))"; \
	[ $$status -eq 0 ] && tail -1 $(1) | grep -qE "^PACKAGE (PASS|FAIL)$$"
endef
