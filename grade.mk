# Release 2.0: the 1.125 GHz speed grade

# The grade is a new implementation of release 1.1's base sources at 888 ps,
# made by this Makefile again with the grade's flow folder, constraints,
# settings and sources. Its pilot revision is release 1.1's pilot ECO on the
# grade's routed partition. Release 1.1's folders and rules stay as they are.
GRADE := g1125
GRADE_PERIOD_NS := 0.888
GRADE_PATCHES := $(FOLLOW_PATCHES)
GRADE_PILOT_PATCHES := $(GRADE_PATCHES) $(PILOT_PATCHES)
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

$(GRADE_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(GRADE_PATCHES)
	$(call eco_sources,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_PERIOD_NS))

$(GRADE_PILOT_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(GRADE_PILOT_PATCHES)
	$(call eco_sources,$(GRADE_PILOT_SRC),$(GRADE_PILOT_PATCHES),$(GRADE_PERIOD_NS))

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

# The pilot ECO on the grade's routed partition, and both of the grade's tops
# around the new partition, from the grade top's layout
grade-pilot: grade-top grade-pilot-sources
	$(grade_make) ECO_BASE=$(GRADE_FLOW_DIR) ECO_FLOW_DIR=$(GRADE_PILOT_FLOW_DIR) ECO_SRC=$(GRADE_PILOT_SRC) \
	  ECO_PATCHES="$(GRADE_PILOT_PATCHES)" SOURCE_PERIOD_NS=$(GRADE_PERIOD_NS) eco-part eco-top

grade-layouts: grade-top grade-pilot
