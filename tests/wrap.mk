# Accumulator wrap of the refinement

# The partition test tests/wrap_edge_tb.sv runs beside the model of the same
# revision, on sources of its own. The grade's sources carry the wrap patch
# after the follow patches and before the pilot patches, and must pass at
# threshold 39 and, in the base revision, at 80. Release 1.1 keeps the wrap
# of every edge, so its pilot revision at 39 and its base at 80 are listed
# misses that must fail on the edge of the case, the wrap edge that the
# testbench names, and on its subcarrier.
WRAP_DIR := build/wrap
WRAP_SRC := $(WRAP_DIR)/src
WRAP_RTL_PATCH ?= eco/wrap_rtl.patch
WRAP_TEST ?= tests/wrap_edge_tb.sv
WRAP_PATCHES = $(FOLLOW_PATCHES) $(WRAP_RTL_PATCH)
WRAP_PILOT_PATCHES = $(WRAP_PATCHES) $(PILOT_PATCHES)

# Sources of each revision: grade-base, grade-pilot, 1.1-base, 1.1-pilot
wrap_patches_grade-base = $(WRAP_PATCHES)
wrap_patches_grade-pilot = $(WRAP_PILOT_PATCHES)
wrap_patches_1.1-base = $(FOLLOW_PATCHES)
wrap_patches_1.1-pilot = $(FOLLOW_PATCHES) $(PILOT_PATCHES)

$(WRAP_SRC)/grade-%/design.json: $(ECO_SOURCE_INPUTS) $(WRAP_PILOT_PATCHES)
	$(call eco_sources,$(WRAP_SRC)/grade-$*,$(wrap_patches_grade-$*),$(GRADE_PERIOD_NS),$(GRADE))

$(WRAP_SRC)/1.1-%/design.json: $(ECO_SOURCE_INPUTS) $(FOLLOW_PATCHES) $(PILOT_PATCHES)
	$(call eco_sources,$(WRAP_SRC)/1.1-$*,$(wrap_patches_1.1-$*))

# Test files of a revision beside a design: $(call wrap_files,REVISION,DESIGN_FILES)
wrap_files = $(2) $(WRAP_SRC)/$(1)/tb/jcpr_model_part.sv $(WRAP_SRC)/$(1)/tb/jcpr_random.sv $(WRAP_TEST)
wrap_rtl = $(call patched_rtl,$(WRAP_SRC)/$(1),$(wrap_patches_$(1))) \
  $(WRAP_SRC)/$(1)/models/ICGx1_ASAP7_75t_R.v $(wildcard $(WRAP_SRC)/$(1)/models/fakeregfile_*.v)
wrap_plusargs = +threshold=$(2) $(if $(findstring pilot,$(1)),+pilots)

# Runs: revision, threshold and expected verdict
WRAP_RUNS := grade-base:39:PASS grade-base:80:PASS grade-pilot:39:PASS 1.1-pilot:39:FAIL 1.1-base:80:FAIL

# Judge a run's log against its expected verdict
# An expected failure counts only with a verdict, on the wrap edge and its subcarrier.
define wrap_judge
	log=$(1); name="$(2)"; expected=$(3); \
	verdict=$$(grep -E "^WRAP EDGE (PASS|FAIL)$$" $$log | tail -1 | sed 's/^WRAP EDGE //'); \
	edge=$$(sed -n 's/^phase: wrap edge at \(cycle [0-9]*, subcarrier [0-9]*\):.*/\1/p' $$log | head -1); \
	miss=$$(sed -n 's/^phase: first mismatch at //p' $$log | head -1); \
	if [ -z "$$verdict" ]; then echo "FAIL $$name: no verdict"; \
	elif [ $$expected = PASS ] && [ $$verdict = PASS ]; then echo "PASS $$name: passes"; \
	elif [ $$expected = PASS ]; then echo "FAIL $$name: fails, first mismatch at $${miss:-none}"; \
	elif [ $$verdict = PASS ]; then echo "FAIL $$name: passes, but it is a listed miss"; \
	elif [ -n "$$edge" ] && [ "$$miss" = "$$edge" ]; then echo "PASS $$name: fails as listed, first mismatch at $$miss, the wrap edge"; \
	else echo "FAIL $$name: fails, but at $${miss:-no mismatch} and not on the wrap edge ($${edge:-none})"; fi
endef

.PHONY: test-wrap test-wrap-netlist

# Run every listed run, print one line each, and fail if any is not as listed
test-wrap: $(addsuffix /design.json,$(addprefix $(WRAP_SRC)/,grade-base grade-pilot 1.1-base 1.1-pilot))
	@status=0; \
	$(foreach run,$(WRAP_RUNS),$(call wrap_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	exit $$status

# One run in a recipe line: $(call wrap_run,REVISION,THRESHOLD,EXPECTED)
wrap_run = echo "test-wrap: $(1) sources, threshold $(2), expected $(3)"; \
  ( $(call simulate_wrap_edge,$(WRAP_DIR)/runs/$(1)-$(2).log,$(call wrap_files,$(1),$(call wrap_rtl,$(1))),$(call wrap_plusargs,$(1),$(2))) ); \
  line=$$( $(call wrap_judge,$(WRAP_DIR)/runs/$(1)-$(2).log,wrap_edge $(1) threshold $(2),$(3)) ); \
  echo "$$line"; case "$$line" in PASS*) ;; *) status=1 ;; esac;

# The test on a netlist of the partition, with the kit's cell models
# WRAP_NETLIST names the netlist files, and WRAP_REVISION the sources whose
# package and model go with them (grade-pilot for the grade's pilot ECO,
# grade-base for its base). Each run listed for that revision must end as
# listed there.
WRAP_NETLIST ?=
WRAP_REVISION ?= grade-pilot
WRAP_CELL_MODELS := $(WRAP_DIR)/cells.v

$(WRAP_CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	CELL_MODELS=$@ tclsh scripts/cell_models.tcl

test-wrap-netlist: $(WRAP_SRC)/$(WRAP_REVISION)/design.json $(WRAP_CELL_MODELS)
	@test -n "$(WRAP_NETLIST)" && ls $(WRAP_NETLIST) > /dev/null || { echo "FAIL test-wrap-netlist: no netlist in WRAP_NETLIST"; exit 1; }
	@status=0; \
	$(foreach run,$(filter $(WRAP_REVISION):%,$(WRAP_RUNS)),$(call wrap_netlist_run,$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	exit $$status

wrap_netlist_run = echo "test-wrap-netlist: $(WRAP_NETLIST) with the $(WRAP_REVISION) model, threshold $(1), expected $(2)"; \
  ( $(call simulate_wrap_edge,$(WRAP_DIR)/netlist/$(WRAP_REVISION)-$(1).log,$(call wrap_files,$(WRAP_REVISION),$(WRAP_SRC)/$(WRAP_REVISION)/rtl/jcpr_pkg.sv \
    $(WRAP_CELL_MODELS) $(wildcard $(WRAP_SRC)/$(WRAP_REVISION)/models/fakeregfile_*.v) $(WRAP_NETLIST)),$(call wrap_plusargs,$(WRAP_REVISION),$(1))) ); \
  line=$$( $(call wrap_judge,$(WRAP_DIR)/netlist/$(WRAP_REVISION)-$(1).log,wrap_edge netlist $(WRAP_REVISION) threshold $(1),$(2)) ); \
  echo "$$line"; case "$$line" in PASS*) ;; *) status=1 ;; esac;

# The test on both final netlists of the 1.125 GHz grade
.PHONY: test-wrap-grade-netlists
test-wrap-grade-netlists:
	@status=0; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=grade-base WRAP_NETLIST=$(GRADE_FLOW_DIR)/jcpr_part/final.v || status=1; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=grade-pilot WRAP_NETLIST=$(GRADE_PILOT_FLOW_DIR)/jcpr_part/final.v || status=1; \
	exit $$status
