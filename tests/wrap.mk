# Accumulator wrap of the refinement

# The partition test tests/wrap_edge_tb.sv runs beside the model of the same
# revision, on sources of its own. Both revisions must pass at threshold 39
# and the base also at 80, which only the partition's port takes. The same
# sources with eco/wrap_rtl.patch taken back wrap on every edge, and must fail
# on the wrap edge that the testbench names, and on its subcarrier, which
# shows that the test sees the fault.
WRAP_DIR := build/wrap
WRAP_SRC := $(WRAP_DIR)/src
WRAP_RTL_PATCH ?= eco/wrap_rtl.patch
WRAP_TEST ?= tests/wrap_edge_tb.sv

# Sources of each revision: base, pilot, nowrap-base, nowrap-pilot
wrap_patches_base =
wrap_patches_pilot = $(PILOT_PATCHES)
wrap_patches_nowrap-base =
wrap_patches_nowrap-pilot = $(PILOT_PATCHES)

$(WRAP_SRC)/%/design.json: $(ECO_SOURCE_INPUTS) $(PILOT_PATCHES) $(WRAP_RTL_PATCH)
	$(call eco_sources,$(WRAP_SRC)/$*,$(wrap_patches_$*))
	$(if $(findstring nowrap,$*),patch -R -d $(WRAP_SRC)/$* -p1 --quiet --no-backup-if-mismatch < $(WRAP_RTL_PATCH))

# Test files of a revision beside a design: $(call wrap_files,REVISION,DESIGN_FILES)
wrap_files = $(2) $(WRAP_SRC)/$(1)/tb/jcpr_model_part.sv $(WRAP_SRC)/$(1)/tb/jcpr_random.sv $(WRAP_TEST)
wrap_rtl = $(call patched_rtl,$(WRAP_SRC)/$(1),$(wrap_patches_$(1))) \
  $(WRAP_SRC)/$(1)/models/ICGx1_ASAP7_75t_R.v $(wildcard $(WRAP_SRC)/$(1)/models/fakeregfile_*.v)
wrap_plusargs = +threshold=$(2) $(if $(findstring pilot,$(1)),+pilots)

# Runs: revision, threshold and expected verdict
WRAP_RUNS := base:39:PASS base:80:PASS pilot:39:PASS nowrap-pilot:39:FAIL nowrap-base:80:FAIL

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
test-wrap: $(addsuffix /design.json,$(addprefix $(WRAP_SRC)/,base pilot nowrap-base nowrap-pilot))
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
# package and model go with them (pilot for a pilot ECO, base for a base). Each run listed for that revision must end as
# listed there.
WRAP_NETLIST ?=
WRAP_REVISION ?= pilot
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

# The test on the four final netlists of both grades
.PHONY: test-wrap-final-netlists
test-wrap-final-netlists:
	@status=0; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=base WRAP_NETLIST=$(FLOW_DIR)/jcpr_part/final.v || status=1; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=pilot WRAP_NETLIST=$(ECO_FLOW_DIR)/jcpr_part/final.v || status=1; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=base WRAP_NETLIST=$(GRADE_FLOW_DIR)/jcpr_part/final.v || status=1; \
	$(MAKE) --no-print-directory test-wrap-netlist WRAP_REVISION=pilot WRAP_NETLIST=$(GRADE_PILOT_FLOW_DIR)/jcpr_part/final.v || status=1; \
	exit $$status
