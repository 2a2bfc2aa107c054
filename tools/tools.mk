# Tool command lines

THREADS := 8

# Threads of each simulator run, less where runs go side by side
SIM_THREADS ?= 4

# Effort of synthesis in a speed grade other than 1.0625 GHz
SYNTH_EFFORT = $(if $(FLOW_GRADE),high)

# Synthesis: $(call synthesize,TOP,SDC,OUT_DIR,BLACKBOXES,FILES)
# Names that match nothing only warn in synthesis (SDC-002 and the like), so the log is searched for them.
define synthesize
	mkdir -p $(3)
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIKE=$(SYNTH_LIKE) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	! grep -E "SDC-0|matches nothing|not found" $(3)/synth.log
	grep -E "FLOW-040|SLVT share" $(3)/synth.log
endef

# Layout stage: $(call layout,LEVEL,STAGE,STAGE_DIR,NETLIST,PARTITION_VIEWS)
# The router's timer warns of unmatched names (STA-0xxx ... not found) and goes on, so the log is searched for them.
define layout
	mkdir -p $(3)
	DESIGN=$(1) STAGE_DIR=$(3) NETLIST=$(4) PARTITION_VIEWS=$(5) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(2).log flow/lib/$(2).tcl > /dev/null \
	  || { tail -20 $(3)/$(2).log; exit 1; }
	! grep -E "not found|STA-0366|STA-0365" $(3)/$(2).log
endef

# Timing view and abstract of one corner: $(call timing_view,LEVEL,CORNER,STAGE_DIR,PARTITION_VIEWS)
# Each corner gets a session of its own, since a session with several corners
# gives every view the slow corner's clock-to-output.
define timing_view
	DESIGN=$(1) CORNER=$(2) STAGE_DIR=$(3) NETLIST= PARTITION_VIEWS=$(4) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(3)/abstract_$(2).log flow/lib/abstract.tcl > /dev/null \
	  || { tail -20 $(3)/abstract_$(2).log; exit 1; }
	! grep -E "not found|STA-0366|STA-0365" $(3)/abstract_$(2).log
endef

# Timing view of one corner from given parasitics, into a folder of its own:
# $(call timing_view_from,LEVEL,CORNER,STAGE_DIR,PARASITICS_DIR,VIEW_DIR,GRADE)
define timing_view_from
	mkdir -p $(5)
	DESIGN=$(1) CORNER=$(2) STAGE_DIR=$(3) NETLIST= PARTITION_VIEWS= FLOW_GRADE=$(6) PARASITICS_DIR=$(4) VIEW_DIR=$(5) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(5)/abstract_$(2).log flow/lib/abstract.tcl > /dev/null \
	  || { tail -20 $(5)/abstract_$(2).log; exit 1; }
	! grep -E "not found|STA-0366|STA-0365" $(5)/abstract_$(2).log
endef

# GDS of a routed level, merged with the cells' GDS in KLayout:
# $(call merge_gds,LEVEL,STAGE_DIR,MACRO_LEFS,MACRO_GDS)
# The kit's memories have no GDS and stay empty cells.
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
define merge_gds
	klayout -zz -rd design=$(1) -rd def_file=$(2)/final.def -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(GDS_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(3)" \
	  -rd gds_files="$(foreach vt,R L SL,$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(4)" \
	  -rd allow_empty="fakeregfile_.*" \
	  -r flow/lib/gds_merge.py > $(2)/gds_merge.log 2>&1 || { tail -20 $(2)/gds_merge.log; exit 1; }
	tail -1 $(2)/gds_merge.log
endef

# Pictures and checks run in OpenROAD, since the router draws none.
# $(call picture,LEVEL,STAGE_DIR,PARTITION_VIEWS)
define picture
	DESIGN=$(1) STAGE_DIR=$(2) NETLIST= PARTITION_VIEWS=$(3) PICTURE_STAGE=$(4) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(2)/picture.log 2>&1 \
	  || { tail -20 $(2)/picture.log; exit 1; }
endef

# $(call check_floorplan,LEVEL,LAYOUT,PARTITION_LEF)
define check_floorplan
	LEVEL=$(1) LAYOUT=$(2) PARTITION_LEF=$(3) PRE_STITCH=$(PRE_STITCH) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|NOTE)|floorplan check"; \
	  exit $${PIPESTATUS[0]}
endef

# Netlist of a placed layout: $(call layout_netlist,DATABASE,NETLIST)
define layout_netlist
	mkdir -p $(dir $(2))
	DATABASE=$(1) NETLIST=$(2) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(2).log tools/layout_netlist.tcl > /dev/null \
	  || { tail -20 $(2).log; exit 1; }
endef

# Equivalence with the RTL: $(call equivalence,LEVEL,SDC,SYNTH_NETLIST,NETLIST,WORK_DIR,FILES[,paired])
# EQ_BUDGET_S bounds the proof's wall time; the ECOs' proofs, run outside CI, get more.
# With "paired" the registers are compared one to one (mode strict), each
# may hold its partner's complement, since the scan flops have only QN, and
# the control rule is off, since the scan path reads each flop where the RTL
# has no reader. A layout whose flops keep the RTL's registers one to one
# needs this where the search finds no relation between free registers.
# Without the stages of synthesis the search runs out of time, so synthesis
# runs again here to write them, and must give SYNTH_NETLIST once more.
# eqcheck refuses paths through a symbolic link and inputs in its own folder:
# it runs in the real path of WORK_DIR, with its inputs in WORK_DIR/in.
# With scan_en held low the scan flops act as plain flops. The scan outputs
# are taken off the reference and off a copy of the netlist, since the RTL
# ties them low and the layout drives them from the chains.
EQ_BUDGET_S ?= 240
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT, \
            $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
            $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
          $(EQ_LIB_DIR)/fakeregfile_32x46.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib

define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  head, body = text.split(");", 1); \
	  head = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", head, count=1); \
	  body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1); \
	  open(sys.argv[2], "w").write(head + ");" + body)' $(4) $(5)/in/netlist.v
	@echo "equivalence: synthesis stages of $(1)"
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIKE=$(SYNTH_LIKE) gatesyn tools/synth_stages.tcl $(5)/in/stages $(1) $(2) $(5)/synth "" $(6) > $(5)/synth.log 2>&1 \
	  || { tail -20 $(5)/synth.log; exit 1; }
	cmp -s $(3) $(5)/synth/$(1).v \
	  || { echo "$(3) differs from a new synthesis of the RTL, so synthesis is out of date"; exit 1; }
	@echo "equivalence: reference of $(1)"
	gatesyn ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(5)/in/ref.v --findings $(5)/ref.findings $(6) \
	  > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQ_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(filter paired,$(7)),printf '%s\n' "registers: paired" "polarity: either" "controls: plain" "control_rule: off";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(5)/job.yaml
	@echo "equivalence: proof of $(1), up to $(EQ_BUDGET_S) s"
	cd "$$(readlink -f $(5))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; echo $$status > proof.status; \
	  sed -nE 's/^.*\[eqcheck\] ((Verdict|diagnosis).*)/\1/p' eqcheck.out; exit $$status
endef

# True where the proof in WORK_DIR ended with the designs proved different: $(call proof_refuted,WORK_DIR)
# An undecided proof, a refused job or a crash is not a refutation.
proof_refuted = [ "$$(cat $(1)/proof.status 2>/dev/null)" = 1 ]

# Mapping of ECO logic onto the spare cell types: $(call spare_map,LOGIC,TOP,SETTINGS,NETLIST)
# LOGIC holds the gates as expressions, and SETTINGS names the types.
define spare_map
	mkdir -p $(dir $(4))
	gatesyn tools/spare_map.tcl $(1) $(2) $(3) $(4) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	grep -E "FLOW-040|spare_map:" $(4).log
endef

# Proof of mapped ECO logic against the cells it was cut from: $(call spare_map_proof,CELLS,MAPPED,TOP,WORK_DIR)
# Registers pair by name. The new flops' scan enable is tied low in MAPPED.
define spare_map_proof
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(1) $(4)/in/cells.v
	cp $(2) $(4)/in/mapped.v
	cd "$$(readlink -f $(4))" && eqcheck in/cells.v in/mapped.v --top $(3) $(addprefix --lib ,$(EQ_LIBS)) \
	  --paired --clock clk --threads 4 --wall 300 --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
	  status=$$?; grep -E "^(EQUIVALENT|NOT-EQUIVALENT|REJECTED|INCONCLUSIVE|  first difference)" eqcheck.out; exit $$status
endef

# Testbench runs in the four-state simulator: $(call simulate_bench,OUT_DIR,SOURCE_DIR,PERIOD_NS)
# The runs are those of SOURCE_DIR/design.json (the project's root if empty),
# with that tree's tb/jcpr_tb.f, at the core clock period given (941 ps if
# empty); each must end with BENCH PASS.
bench_runs = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("$(or $(1),.)/design.json"))["bench"]["plusargs"]))')

define simulate_bench
	mkdir -p $(1)
	out=$$(readlink -f $(1)); cd $(or $(2),.); \
	status=0; \
	for run in $(call bench_runs,$(2)); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  seed=$$(echo $$args | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$$out/$$(echo $$run | tr -d '+').log; \
	  poppy sim -f tb/jcpr_tb.f --top jcpr_tb --seed $${seed:-1} --threads $(SIM_THREADS) $$args +period_ns=$(or $(3),0.941) > $$log 2>&1; \
	  result=$$(tail -1 $$log); \
	  echo "bench $$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

# Partition run of the RTL with forced slip references: $(call simulate_forced_ref,OUT_DIR,FILES)
# The run must end with FORCED REF PASS.
define simulate_forced_ref
	mkdir -p $(1)
	poppy sim --top forced_ref_tb --seed 1 --threads $(SIM_THREADS) $(2) models/ICGx1_ASAP7_75t_R.v models/fakeregfile_*.v \
	  tb/jcpr_model_part.sv tb/jcpr_random.sv tests/forced_ref_tb.sv > $(1)/forced_ref.log 2>&1; \
	status=$$?; grep -E "^(phase|ERROR|FORCED REF)" $(1)/forced_ref.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/forced_ref.log)" = "FORCED REF PASS" ]
endef

# Bench runs of a file list, for comparisons: $(call simulate_runs,OUT_DIR,FILE_LIST,RUNS,PLUSARGS)
# RUNS are design.json entries with commas for spaces, and PLUSARGS go to every run.
# Each run prints its verdict and figures. A run that ends without a verdict fails the call,
# while a failed run does not, since an earlier design is expected to fail some checks.
define simulate_runs
	mkdir -p $(1)
	status=0; \
	for run in $(3); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  seed=$$(echo $$args | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(1)/$$(echo $$run | tr -d '+').log; \
	  poppy sim -f $(2) --top jcpr_tb --seed $${seed:-1} --threads $(SIM_THREADS) $$args $(4) +period_ns=0.941 > $$log 2>&1; \
	  result=$$(tail -1 $$log); \
	  echo "bench $$run$(if $(4), $(4)): $$result"; \
	  grep -E "^(ERROR|FIGURE)" $$log | head -8 | sed 's/^/  /'; \
	  case "$$result" in "BENCH PASS"|"BENCH FAIL") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
endef

# Four-state reset run of the RTL from unknown state: $(call simulate_reset_x,OUT_DIR,FILES)
# The run must end with RESET X PASS.
define simulate_reset_x
	mkdir -p $(1)
	poppy sim --top reset_x_tb --seed 1 --threads $(SIM_THREADS) $(2) models/ICGx1_ASAP7_75t_R.v models/fakeregfile_*.v \
	  tb/jcpr_random.sv tests/reset_x_tb.sv > $(1)/reset_x.log 2>&1; \
	status=$$?; grep -E "^(phase|apb|checked|ERROR|RESET X)" $(1)/reset_x.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/reset_x.log)" = "RESET X PASS" ]
endef

# Scan shift run of the stitched netlists: $(call simulate_scan_shift,OUT_DIR,NETLISTS)
# OUT_DIR holds the cell models and chains.svh of the trace. The run must end with SCAN PASS.
define simulate_scan_shift
	poppy sim --top scan_shift_tb --threads $(SIM_THREADS) -nospecify +incdir+$(1) $(1)/cells.v \
	  models/fakeregfile_32x46.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v $(2) tests/scan_shift_tb.sv \
	  > $(1)/shift.log 2>&1; \
	run_status=$$?; grep -E "^(shift|PASS|FAIL|SCAN)" $(1)/shift.log; \
	[ $$run_status -eq 0 ] && [ "$$(grep -E '^SCAN (PASS|FAIL)' $(1)/shift.log)" = "SCAN PASS" ]
endef

# Testbench run that measures the latency targets: $(call simulate_figures,LOG,FILE_LIST,PERIOD_NS)
# The core clock runs at 0.941 ns unless PERIOD_NS is given.
define simulate_figures
	mkdir -p $(dir $(1))
	poppy sim -f $(2) --top jcpr_tb --seed 11 --threads $(SIM_THREADS) +test=feedback +seed=11 +period_ns=$(or $(3),0.941) > $(1) 2>&1; \
	grep -E "^(phase|FIGURE|ERROR|BENCH)" $(1); true
endef

# Proofs and tests of the partition's mutant survivors
include tools/mutants.mk

# Tool command lines of the accumulator wrap test
include tools/wrap.mk
