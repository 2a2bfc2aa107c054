# Synthesis, floorplan and placement targets

include tools/tools.mk

FLOW_DIR := build/flow
PART_DIR := $(FLOW_DIR)/jcpr_part
TOP_DIR := $(FLOW_DIR)/jcpr
EQ_DIR := build/eq
RTL_FILES ?= rtl/jcpr_pkg.sv $(filter-out rtl/jcpr_pkg.sv,$(wildcard rtl/*.sv))
PRE_STITCH ?= 1
SHELL := /bin/bash

.PHONY: synth-part synth-top floorplan-part place-part abstract-part floorplan-top place-top \
        check-floorplan-part check-floorplan-top equivalence-part pictures

# Synthesis
synth-part: $(PART_DIR)/synth/jcpr_part.v
synth-top: $(TOP_DIR)/synth/jcpr.v

$(PART_DIR)/synth/jcpr_part.v: $(RTL_FILES) constraints/jcpr_part.func.sdc tools/synth.tcl
	$(call synthesize,jcpr_part,constraints/jcpr_part.func.sdc,$(PART_DIR)/synth,,$(RTL_FILES))

$(TOP_DIR)/synth/jcpr.v: $(RTL_FILES) constraints/jcpr.func.sdc tools/synth.tcl
	$(call synthesize,jcpr,constraints/jcpr.func.sdc,$(TOP_DIR)/synth,jcpr_part,$(RTL_FILES))

# Partition layout
floorplan-part: $(PART_DIR)/scan.odb
place-part: $(PART_DIR)/place.odb
abstract-part: $(PART_DIR)/jcpr_part.lef

PART_FLOW := flow/lib/common.tcl $(wildcard flow/jcpr_part/*.tcl) constraints/jcpr_part.func.sdc

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth/jcpr_part.v flow/lib/floorplan.tcl $(PART_FLOW)
	$(call layout,jcpr_part,floorplan,$(PART_DIR),$<,)

$(PART_DIR)/scan.odb: $(PART_DIR)/floorplan.odb flow/lib/scan_swap.tcl
	$(call layout,jcpr_part,scan_swap,$(PART_DIR),,)

$(PART_DIR)/place.odb: $(PART_DIR)/scan.odb flow/lib/place.tcl
	$(call layout,jcpr_part,place,$(PART_DIR),,)

$(PART_DIR)/jcpr_part.lef: $(PART_DIR)/place.odb flow/lib/abstract.tcl
	$(call layout,jcpr_part,abstract,$(PART_DIR),,)

# Top layout
floorplan-top: $(TOP_DIR)/scan.odb
place-top: $(TOP_DIR)/place.odb

TOP_FLOW := flow/lib/common.tcl $(wildcard flow/jcpr/*.tcl) constraints/jcpr.func.sdc

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/jcpr.v $(PART_DIR)/jcpr_part.lef flow/lib/floorplan.tcl $(TOP_FLOW)
	$(call layout,jcpr,floorplan,$(TOP_DIR),$<,$(PART_DIR))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb flow/lib/scan_swap.tcl
	$(call layout,jcpr,scan_swap,$(TOP_DIR),,$(PART_DIR))

$(TOP_DIR)/place.odb: $(TOP_DIR)/scan.odb flow/lib/place.tcl
	$(call layout,jcpr,place,$(TOP_DIR),,$(PART_DIR))

# Checks
check-floorplan-part: $(PART_DIR)/place.odb
	$(call check_floorplan,jcpr_part,$(PART_DIR)/place.def,)

check-floorplan-top: $(TOP_DIR)/place.odb
	$(call check_floorplan,jcpr,$(TOP_DIR)/place.def,$(PART_DIR)/jcpr_part.lef)

# Equivalence of the placed partition with the RTL
equivalence-part: $(PART_DIR)/place.odb
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.place.v)
	$(call equivalence,jcpr_part,constraints/jcpr_part.func.sdc,$(PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.place.v,$(EQ_DIR)/jcpr_part,$(RTL_FILES))

# Pictures
pictures: $(PART_DIR)/place.odb $(TOP_DIR)/place.odb flow/lib/picture.tcl
	$(call picture,jcpr_part,$(PART_DIR),)
	$(call picture,jcpr,$(TOP_DIR),$(PART_DIR))
