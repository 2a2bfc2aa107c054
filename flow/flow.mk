# Synthesis, floorplan and placement targets

include tools/tools.mk

FLOW_DIR := build/flow
PART_DIR := $(FLOW_DIR)/jcpr_part
TOP_DIR := $(FLOW_DIR)/jcpr
PART_VIEWS := $(PART_DIR)/views
EQ_DIR := build/eq
BASE_RTL_FILES := rtl/jcpr_pkg.sv $(filter-out rtl/jcpr_pkg.sv,$(wildcard rtl/*.sv))
RTL_FILES ?= $(BASE_RTL_FILES)

# Speed grade
# The 1.0625 GHz grade builds with the level's own settings. Another grade
# (FLOW_GRADE) builds in a flow folder of its own, with the constraints and
# the settings of flow/FLOW_GRADE/ read after the level's.
FLOW_GRADE ?=
PART_SDC ?= constraints/jcpr_part.func.sdc
TOP_SDC ?= constraints/jcpr.func.sdc
GRADE_SETTINGS := $(if $(FLOW_GRADE),$(wildcard flow/$(FLOW_GRADE)/*.tcl))
export FLOW_GRADE
PRE_STITCH ?= 0
SHELL := /bin/bash

.PHONY: synth-part synth-top floorplan-part place-part cts-part route-part final-part gds-part abstract-part \
        floorplan-top place-top cts-top route-top final-top gds-top \
        check-floorplan-part check-floorplan-top equivalence-part pictures

# A stage writes its DEF beside its database, so a DEF that another rule
# reads is made by the stage's rule.
%.def: %.odb ;

# Synthesis
synth-part: $(PART_DIR)/synth/jcpr_part.v
synth-top: $(TOP_DIR)/synth/jcpr.v

$(PART_DIR)/synth/jcpr_part.v: $(RTL_FILES) $(PART_SDC) tools/synth.tcl
	$(call synthesize,jcpr_part,$(PART_SDC),$(PART_DIR)/synth,,$(RTL_FILES))

$(TOP_DIR)/synth/jcpr.v: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,jcpr,$(TOP_SDC),$(TOP_DIR)/synth,jcpr_part,$(RTL_FILES))

# Partition layout
floorplan-part: $(PART_DIR)/scan.odb
place-part: $(PART_DIR)/place.odb
cts-part: $(PART_DIR)/cts.odb
route-part: $(PART_DIR)/route.odb
final-part: $(PART_DIR)/final.odb
gds-part: $(PART_DIR)/final.gds
abstract-part: $(PART_VIEWS)/jcpr_part.lef

# Worst placed paths by class, PATH_COUNT of them
.PHONY: place-classes-part
place-classes-part: export PATH_COUNT ?= 100
place-classes-part: export PATH_FROM ?=
place-classes-part: export PATH_TO ?=
place-classes-part: $(PART_DIR)/place.odb flow/lib/place_classes.tcl
	$(call layout,jcpr_part,place_classes,$(PART_DIR),,)

PART_FLOW := flow/lib/common.tcl $(wildcard flow/jcpr_part/*.tcl) $(PART_SDC) $(GRADE_SETTINGS)

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth/jcpr_part.v flow/lib/floorplan.tcl $(PART_FLOW)
	$(call layout,jcpr_part,floorplan,$(PART_DIR),$<,)

$(PART_DIR)/scan.odb: $(PART_DIR)/floorplan.odb flow/lib/scan_swap.tcl
	$(call layout,jcpr_part,scan_swap,$(PART_DIR),,)

# The partition takes its spare cells after global placement.
PART_SPARES := flow/lib/spares.tcl

$(PART_DIR)/global.odb: $(PART_DIR)/scan.odb flow/lib/global_place.tcl $(PART_SPARES)
	$(call layout,jcpr_part,global_place,$(PART_DIR),,)

$(PART_DIR)/stitch.odb: $(PART_DIR)/global.odb flow/lib/scan_stitch.tcl
	$(call layout,jcpr_part,scan_stitch,$(PART_DIR),,)

$(PART_DIR)/place.odb: $(PART_DIR)/stitch.odb flow/lib/place.tcl
	$(call layout,jcpr_part,place,$(PART_DIR),,)

$(PART_DIR)/cts.odb: $(PART_DIR)/place.odb flow/lib/cts.tcl
	$(call layout,jcpr_part,cts,$(PART_DIR),,)

$(PART_DIR)/grt.odb: $(PART_DIR)/cts.odb flow/lib/global_route.tcl
	$(call layout,jcpr_part,global_route,$(PART_DIR),,)

$(PART_DIR)/route.odb: $(PART_DIR)/grt.odb flow/lib/detail_route.tcl
	$(call layout,jcpr_part,detail_route,$(PART_DIR),,)

$(PART_DIR)/hold.odb: $(PART_DIR)/route.odb flow/lib/hold_repair.tcl
	$(call layout,jcpr_part,hold_repair,$(PART_DIR),,)

$(PART_DIR)/final.odb: $(PART_DIR)/hold.odb flow/lib/final.tcl
	$(call layout,jcpr_part,final,$(PART_DIR),,)

$(PART_DIR)/final.gds: $(PART_DIR)/final.odb flow/lib/gds_merge.py
	$(call merge_gds,jcpr_part,$(PART_DIR),$(PART_MACRO_LEFS),)

$(PART_VIEWS)/jcpr_part.lef: $(PART_DIR)/final.odb flow/lib/abstract.tcl
	$(call timing_view,jcpr_part,slow,$(PART_DIR),)
	$(call timing_view,jcpr_part,fast,$(PART_DIR),)
	$(call timing_view,jcpr_part,typical,$(PART_DIR),)

# Top layout
floorplan-top: $(TOP_DIR)/scan.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

TOP_FLOW := flow/lib/common.tcl $(wildcard flow/jcpr/*.tcl) $(TOP_SDC) $(GRADE_SETTINGS)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/jcpr.v $(PART_VIEWS)/jcpr_part.lef flow/lib/floorplan.tcl $(TOP_FLOW)
	$(call layout,jcpr,floorplan,$(TOP_DIR),$<,$(PART_VIEWS))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb flow/lib/scan_swap.tcl
	$(call layout,jcpr,scan_swap,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/global.odb: $(TOP_DIR)/scan.odb flow/lib/global_place.tcl
	$(call layout,jcpr,global_place,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/global.odb flow/lib/scan_stitch.tcl
	$(call layout,jcpr,scan_stitch,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/stitch.odb flow/lib/place.tcl
	$(call layout,jcpr,place,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb flow/lib/cts.tcl
	$(call layout,jcpr,cts,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb flow/lib/global_route.tcl
	$(call layout,jcpr,global_route,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb flow/lib/detail_route.tcl
	$(call layout,jcpr,detail_route,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/hold.odb: $(TOP_DIR)/route.odb flow/lib/hold_repair.tcl
	$(call layout,jcpr,hold_repair,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/hold.odb flow/lib/final.tcl
	$(call layout,jcpr,final,$(TOP_DIR),,$(PART_VIEWS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_DIR)/final.gds flow/lib/gds_merge.py
	$(call merge_gds,jcpr,$(TOP_DIR),$(TOP_MACRO_LEFS),$(PART_DIR)/final.gds)

# Macro views for the GDS merge
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PART_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PART_VIEWS)/jcpr_part.lef

# Checks
check-floorplan-part: $(PART_DIR)/place.odb
	$(call check_floorplan,jcpr_part,$(PART_DIR)/place.def,)

check-floorplan-top: $(TOP_DIR)/place.odb
	$(call check_floorplan,jcpr,$(TOP_DIR)/place.def,$(PART_VIEWS)/jcpr_part.lef)

# Equivalence of the placed partition with the RTL
equivalence-part: $(PART_DIR)/place.odb
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.place.v)
	$(call equivalence,jcpr_part,$(PART_SDC),$(PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.place.v,$(EQ_DIR)/jcpr_part,$(RTL_FILES))

# Equivalence of the final partition with the RTL
# The hold database is the final logic, since the final stage adds only fill.
.PHONY: equivalence-final
equivalence-final: EQ_BUDGET_S = 900
equivalence-final: $(PART_DIR)/hold.odb
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.final.v)
	$(call equivalence,jcpr_part,$(PART_SDC),$(PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.final.v,$(EQ_DIR)/jcpr_part_final,$(RTL_FILES))

# Pictures
pictures: $(PART_DIR)/final.odb $(TOP_DIR)/final.odb flow/lib/picture.tcl
	$(call picture,jcpr_part,$(PART_DIR),,place)
	$(call picture,jcpr,$(TOP_DIR),$(PART_VIEWS),place)
	$(call picture,jcpr_part,$(PART_DIR),,final)
	$(call picture,jcpr,$(TOP_DIR),$(PART_VIEWS),final)
