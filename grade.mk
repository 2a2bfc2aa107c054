# The 1.125 GHz speed grade

# The grade is the base sources laid out at 888 ps, made by this Makefile
# again with the grade's flow folder, constraints, settings and a copy of the
# sources whose bench runs at the grade's period. Its base partition carries
# spare cells as the 1.0625 GHz grade's does, and its pilot revision is the
# same metal-only ECO on them.
GRADE := g1125
GRADE_PERIOD_NS := 0.888
GRADE_PATCHES :=
GRADE_PILOT_PATCHES := $(PILOT_PATCHES)
GRADE_SRC := build/grade/src
GRADE_PILOT_SRC := build/grade/pilot-src
GRADE_FLOW_DIR := build/flow-$(GRADE)
GRADE_PILOT_FLOW_DIR := build/flow-$(GRADE)-pilot
GRADE_PART_SDC := constraints/jcpr_part_$(GRADE).func.sdc
GRADE_TOP_SDC := constraints/jcpr_$(GRADE).func.sdc
GRADE_RTL_FILES = $(call patched_rtl,$(GRADE_SRC),$(GRADE_PATCHES))

.PHONY: grade-sources grade-synth grade-place grade-part grade-top grade-pilot grade-pilot-sources grade-layouts

# Sources of both revisions, with the bench's clock at the grade's period
grade-sources: $(GRADE_SRC)/design.json
grade-pilot-sources: $(GRADE_PILOT_SRC)/design.json

$(GRADE_SRC)/design.json: $(ECO_SOURCE_INPUTS)
	$(call eco_sources,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_PERIOD_NS),$(GRADE))

# The pilot ECO's own rule makes these sources where the grade's pilot runs.
ifneq ($(ECO_SRC),$(GRADE_PILOT_SRC))
$(GRADE_PILOT_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(GRADE_PILOT_PATCHES)
	$(call eco_sources,$(GRADE_PILOT_SRC),$(GRADE_PILOT_PATCHES),$(GRADE_PERIOD_NS),$(GRADE))
endif

# Make a target of the base flow for the grade
grade_make = $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_GRADE=$(GRADE) \
  PART_SDC=$(GRADE_PART_SDC) TOP_SDC=$(GRADE_TOP_SDC) RTL_FILES="$(GRADE_RTL_FILES)"

grade-synth: grade-sources
	$(grade_make) synth-part synth-top

grade-place: grade-sources
	$(grade_make) place-part

grade-part: grade-sources
	$(grade_make) gds-part abstract-part

grade-top: grade-part
	$(grade_make) gds-top

# The metal-only pilot ECO on the spare cells of the grade's final partition, and
# the grade's pilot top around the new partition, from the grade top's layout
grade_pilot_make = $(grade_make) ECO_BASE=$(GRADE_FLOW_DIR) ECO_FLOW_DIR=$(GRADE_PILOT_FLOW_DIR) ECO_SRC=$(GRADE_PILOT_SRC) \
  ECO_PATCHES="$(GRADE_PILOT_PATCHES)" SOURCE_PERIOD_NS=$(GRADE_PERIOD_NS) SOURCE_GRADE=$(GRADE)

grade-pilot: grade-top grade-pilot-sources
	$(grade_pilot_make) eco-part eco-top

# Equivalence of each revision's final partition with its RTL
.PHONY: equivalence-grade equivalence-grade-pilot
equivalence-grade: grade-sources
	$(grade_make) EQ_DIR=build/eq-$(GRADE) equivalence-final

# The ECO takes 15 of the pool's 32 spare flops (record r25), and the proof
# drops the other 17 from its copy of the netlist.
equivalence-grade-pilot: grade-pilot-sources
	$(grade_pilot_make) EQ_DIR=build/eq-$(GRADE) UNUSED_SPARE_FLOPS=17 spare-equivalence

# The same proof must find a copy with one mapped gate changed not equal
.PHONY: equivalence-grade-pilot-negative
equivalence-grade-pilot-negative: grade-pilot-sources
	@$(grade_pilot_make) EQ_DIR=build/eq-$(GRADE) UNUSED_SPARE_FLOPS=17 spare-equivalence-swapped; \
	if $(call proof_refuted,build/eq-$(GRADE)/jcpr_part_swapped); then \
	  echo "PASS equivalence_grade_pilot_negative: the copy with one mapped gate changed is proved not equal"; \
	else \
	  echo "FAIL equivalence_grade_pilot_negative: the copy with one mapped gate changed was not proved different"; exit 1; \
	fi

# The same proof on a copy with one gate of the base logic changed, two register
# stages from the ports: the first AO21 that reads input symbol register
# sym_p[31] becomes an OA21. The gate is found by the register it reads, since
# synthesis renames its gates. A difference in the ECO's logic shows only
# behind the 63-edge valid and strobe delay line (record r27); this one shows
# one edge after an input symbol is taken.
.PHONY: equivalence-grade-pilot-negative-base
equivalence-grade-pilot-negative-base: grade-pilot-sources
	@$(grade_pilot_make) EQ_DIR=build/eq-$(GRADE) UNUSED_SPARE_FLOPS=17 SWAP_NAME=swapped_base \
	  SWAP_ARGS="--base-logic --reads 'sym_p[31]' --from-cell AO21x1_ASAP7_75t_R --to-cell OA21x2_ASAP7_75t_R" \
	  spare-equivalence-swapped; \
	if $(call proof_refuted,build/eq-$(GRADE)/jcpr_part_swapped_base); then \
	  echo "PASS equivalence_grade_pilot_negative_base: the copy with one gate of the base logic changed is proved not equal"; \
	else \
	  echo "FAIL equivalence_grade_pilot_negative_base: the copy with one gate of the base logic changed was not proved different"; exit 1; \
	fi

grade-layouts: grade-top grade-pilot

# Bench of the grade in the four-state simulator
# Sign-off runs the bench at 888 ps in its own simulator. Here every run of
# both revisions runs at 888 ps as well, must pass, and must print the same
# FIGURE lines, the stimulus checksum among them, as sign-off's run of the
# same revision at each level.
GRADE_BENCH_DIR := build/bench-$(GRADE)
SIGNOFF_BENCH = $(SIGNOFF_OUT)/$(1).full/bench

.PHONY: bench-grade bench-grade-base bench-grade-pilot

bench-grade-base: grade-sources
	$(call simulate_bench,$(GRADE_BENCH_DIR)/base,$(GRADE_SRC),$(GRADE_PERIOD_NS))

bench-grade-pilot: grade-pilot-sources
	$(call simulate_bench,$(GRADE_BENCH_DIR)/pilot,$(GRADE_PILOT_SRC),$(GRADE_PERIOD_NS))

# Runs that only the partition's design file lists
# Each revision's copy of its sources takes a design file of these runs alone,
# so that they are simulated as the others and their logs join them.
.PHONY: bench-grade-partition-runs
bench-grade-partition-runs: grade-sources grade-pilot-sources
	for revision in base pilot; do \
	  source=$$([ $$revision = base ] && echo $(GRADE_SRC) || echo $(GRADE_PILOT_SRC)); \
	  copy=$(GRADE_BENCH_DIR)/$$revision-partition-src; \
	  rm -rf $$copy && mkdir -p $$copy || exit 1; \
	  for folder in rtl tb tests models designs; do ln -s $$(readlink -f $$source/$$folder) $$copy/$$folder || exit 1; done; \
	  python3 -c 'import json, sys; top = json.load(open(sys.argv[1])); part = json.load(open(sys.argv[2])); \
	    part["bench"]["plusargs"] = [run for run in part["bench"]["plusargs"] if run not in top["bench"]["plusargs"]]; \
	    json.dump(part, open(sys.argv[3], "w"), indent=2)' \
	    $$source/design.json $$source/designs/jcpr_part.json $$copy/design.json || exit 1; \
	  echo "bench-grade: $$revision partition runs: $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"])' $$copy/design.json)"; \
	done
	$(MAKE) --no-print-directory bench-grade-partition-base bench-grade-partition-pilot

.PHONY: bench-grade-partition-base bench-grade-partition-pilot
bench-grade-partition-base:
	$(call simulate_bench,$(GRADE_BENCH_DIR)/base,$(GRADE_BENCH_DIR)/base-partition-src,$(GRADE_PERIOD_NS))

bench-grade-partition-pilot:
	$(call simulate_bench,$(GRADE_BENCH_DIR)/pilot,$(GRADE_BENCH_DIR)/pilot-partition-src,$(GRADE_PERIOD_NS))

# Compare the FIGURE lines of two folders of bench logs, run by run:
# $(call same_figures,NAME,RUNS,DIR,LOG_PREFIX,OTHER_DIR,OTHER_LOG_PREFIX)
define same_figures
	@status=0; \
	for run in $(2); do \
	  log=$$(echo $$run | tr -d '+').log; \
	  one=$(3)/$(4)$$log; other=$(5)/$(6)$$log; \
	  if [ ! -s $$one ] || [ ! -s $$other ]; then echo "FAIL $(1) $$run: no log in $$one or $$other"; status=1; continue; fi; \
	  figures=$$(grep -c '^FIGURE ' $$one); \
	  if [ $$figures -eq 0 ]; then echo "FAIL $(1) $$run: no FIGURE line in $$one"; status=1; \
	  elif diff <(grep '^FIGURE ' $$one) <(grep '^FIGURE ' $$other) > /dev/null; then echo "PASS $(1) $$run: $$figures FIGURE lines equal"; \
	  else echo "FAIL $(1) $$run: FIGURE lines differ"; diff <(grep '^FIGURE ' $$one) <(grep '^FIGURE ' $$other) | head -6 | sed 's/^/  /'; status=1; fi; \
	done; \
	exit $$status
endef

bench-grade: grade-sources grade-pilot-sources
	status=0; \
	$(MAKE) --no-print-directory -j2 bench-grade-base bench-grade-pilot || status=1; \
	$(MAKE) --no-print-directory bench-grade-partition-runs || status=1; \
	for level in jcpr_part jcpr; do \
	  $(MAKE) --no-print-directory same-figures-grade REVISION=base CONFIGURATION=$${level}_$(GRADE) || status=1; \
	  $(MAKE) --no-print-directory same-figures-grade REVISION=pilot CONFIGURATION=$${level}_$(GRADE)_pilot || status=1; \
	done; \
	exit $$status

# Each configuration is held on the runs of its own design file, since the
# partition's leaves out the runs that only the top's window reaches.
design_runs = $(shell python3 -c 'import json, sys; print("\n".join(r.replace(" ", ",") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
grade_design_file = $(if $(filter pilot,$(REVISION)),$(GRADE_PILOT_SRC),$(GRADE_SRC))/$(if $(filter jcpr_part%,$(CONFIGURATION)),designs/jcpr_part.json,design.json)

.PHONY: same-figures-grade
same-figures-grade:
	$(call same_figures,simulators_$(CONFIGURATION),$(call design_runs,$(grade_design_file)),$(GRADE_BENCH_DIR)/$(REVISION),,$(call SIGNOFF_BENCH,$(CONFIGURATION)),run.)

# Pictures of the grade's layouts, placed and routed, for runs/pictures
.PHONY: grade-pictures
grade-pictures: grade-sources
	$(grade_make) pictures
	for level in jcpr_part jcpr; do \
	  for stage in place final; do \
	    cp $(GRADE_FLOW_DIR)/$$level/$$level.$$stage.png runs/pictures/$${level}_$(GRADE).$$stage.png || exit 1; \
	  done; \
	done

# Release 2.1: the pilot as a metal-only ECO on the grade's spare cells
# The pilot logic is cut from the pilot revision's synthesis, mapped onto the
# spare types, proved equal to the cut, and wired onto the spares of the
# base's final partition (grade-spare-map shows the mapping and its counts).
.PHONY: grade-spare-map
grade-spare-map: grade-pilot-sources
	$(grade_pilot_make) spare-map

# The worst hundred placed paths of the grade's partition by class, and the
# worst placed path from the refinement's pending step into sym_out
.PHONY: grade-place-classes
grade-place-classes: $(GRADE_FLOW_DIR)/jcpr_part/place.odb
	$(grade_make) PATH_COUNT=100 PATH_FROM='g_refine*.u_refine.pending*' PATH_TO='g_refine*.u_refine.sym_out*' place-classes-part

