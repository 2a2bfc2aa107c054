# Release 1.1: the follow ECO on the base, and the pilot ECO on it

# Patches of each revision
# The follow change is the base revision of release 1.1. The pilot revision
# carries it too, with its own patches applied after it.
FOLLOW_PATCHES := eco/follow_rtl.patch eco/follow_bench.patch
PILOT_PATCHES := eco/pilot_rtl.patch eco/pilot_bench.patch
FOLLOW_SRC := build/eco/follow-src
ECO_SRC := build/eco/src
ECO_PATCHES ?= $(FOLLOW_PATCHES) $(PILOT_PATCHES)
SOURCE_PERIOD_NS ?=
SOURCE_GRADE ?=
ECO_COPIED := rtl tb tests models designs design.json doc

.PHONY: eco-sources follow-sources bench-follow bench-pilot

# Copy the base sources and apply a revision's patches: $(call eco_sources,DIR,PATCHES,PERIOD_NS,GRADE)
# The design descriptions name their files from the project's root, so their
# paths are moved into the copy. A speed grade other than 1.0625 GHz gives its
# core clock period, which the descriptions then state for the bench, and its
# name, which their flow constraints then carry.
define eco_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|tests|models)/#"$(1)/\1/#g' $(1)/design.json $(1)/designs/jcpr_part.json
	$(if $(3),sed -i -E 's/"(period|target)_ns": 0\.941/"\1_ns": $(3)/' $(1)/design.json $(1)/designs/jcpr_part.json)
	$(if $(3),grep -c '"target_ns": $(3)' $(1)/design.json $(1)/designs/jcpr_part.json | grep -vq ':1$$' && exit 1 || true)
	$(if $(4),sed -i -E 's#constraints/(jcpr|jcpr_part)\.func\.sdc#constraints/\1_$(4).func.sdc#' $(1)/design.json $(1)/designs/jcpr_part.json)
endef

ECO_SOURCE_INPUTS := $(BASE_RTL_FILES) $(wildcard tb/* tests/* tests/cases/* models/*) doc/specification.rst design.json designs/jcpr_part.json

follow-sources: $(FOLLOW_SRC)/design.json
eco-sources: $(ECO_SRC)/design.json

$(FOLLOW_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(FOLLOW_PATCHES)
	$(call eco_sources,$(FOLLOW_SRC),$(FOLLOW_PATCHES))

$(ECO_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(ECO_PATCHES)
	$(call eco_sources,$(ECO_SRC),$(ECO_PATCHES),$(SOURCE_PERIOD_NS),$(SOURCE_GRADE))

# Run every bench run of a revision in the simulator
bench-follow: $(FOLLOW_SRC)/design.json
	$(call simulate_bench,build/bench-follow,$(FOLLOW_SRC))

bench-pilot: $(ECO_SRC)/design.json
	$(call simulate_bench,build/bench-pilot,$(ECO_SRC))

# Each revision's sources, in the base order with new files behind
patched_rtl = $(addprefix $(1)/,$(BASE_RTL_FILES) $(filter-out $(BASE_RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(2))))
FOLLOW_RTL_FILES := $(call patched_rtl,$(FOLLOW_SRC),$(FOLLOW_PATCHES))
ECO_RTL_FILES := $(call patched_rtl,$(ECO_SRC),$(ECO_PATCHES))

# Folders of the ECOs
# Each ECO starts from the routed partition of the stage before it and writes
# everything it makes into a flow folder of its own.
FOLLOW_FLOW_DIR ?= build/flow-follow
FOLLOW_BASE ?= $(FLOW_DIR)
ECO_FLOW_DIR ?= build/flow-eco
ECO_BASE ?= $(FOLLOW_FLOW_DIR)
FOLLOW_PART_DIR := $(FOLLOW_FLOW_DIR)/jcpr_part
FOLLOW_TOP_DIR := $(FOLLOW_FLOW_DIR)/jcpr
ECO_PART_DIR := $(ECO_FLOW_DIR)/jcpr_part
ECO_TOP_DIR := $(ECO_FLOW_DIR)/jcpr
ECO_PART_VIEWS := $(ECO_PART_DIR)/views

.PHONY: follow-synth follow-part follow-top eco-synth eco-part eco-top

# Synthesis of each revision's partition
# This netlist is the reference for the revision's equivalence.
follow-synth: $(FOLLOW_PART_DIR)/synth/jcpr_part.v
eco-synth: $(ECO_PART_DIR)/synth/jcpr_part.v

$(FOLLOW_PART_DIR)/synth/jcpr_part.v: $(FOLLOW_SRC)/design.json $(PART_SDC) tools/synth.tcl
	$(call synthesize,jcpr_part,$(PART_SDC),$(FOLLOW_PART_DIR)/synth,,$(FOLLOW_RTL_FILES))

$(ECO_PART_DIR)/synth/jcpr_part.v: $(ECO_SRC)/design.json $(PART_SDC) tools/synth.tcl
	$(call synthesize,jcpr_part,$(PART_SDC),$(ECO_PART_DIR)/synth,,$(ECO_RTL_FILES))

# Netlist of the follow ECO
# The store restart is synthesized alone and spliced in front of the base's
# own data inputs of the stores, so that the base keeps every gate of the
# logic that did not change. The pilot ECO takes its whole synthesized netlist.
$(FOLLOW_PART_DIR)/logic/jcpr_follow_eco.v: flow/eco/follow_logic.sv flow/eco/follow_logic.sdc rtl/jcpr_pkg.sv tools/synth.tcl
	$(call synthesize,jcpr_follow_eco,flow/eco/follow_logic.sdc,$(FOLLOW_PART_DIR)/logic,,rtl/jcpr_pkg.sv flow/eco/follow_logic.sv)

$(FOLLOW_PART_DIR)/base.v: $(FOLLOW_BASE)/jcpr_part/hold.odb
	$(call layout_netlist,$<,$@)

$(FOLLOW_PART_DIR)/eco_netlist.v: $(FOLLOW_PART_DIR)/base.v $(FOLLOW_PART_DIR)/logic/jcpr_follow_eco.v flow/eco/follow_ports.txt scripts/eco_splice.py
	python3 scripts/eco_splice.py --base $(FOLLOW_PART_DIR)/base.v --logic $(FOLLOW_PART_DIR)/logic/jcpr_follow_eco.v \
	  --map flow/eco/follow_ports.txt --out $@

# ECO stage of one revision: $(call eco_stage,NAME,PART_DIR,BASE_FLOW_DIR,NETLIST,TOP_DIR)
# The ECO edits the base's hold database and routes the touched nets. Hold
# repair, fill, GDS and views then run as in the base flow. The top's layout
# is the base top's, and only its GDS is merged again with the new partition,
# whose abstract must equal the one the top was made with, since pins,
# outline and macros are frozen.
define eco_stage
$(2)/route.odb: export BASE_DATABASE = $(3)/jcpr_part/hold.odb
$(2)/route.odb: export ECO_NAME = $(1)
$(2)/route.odb: $(3)/jcpr_part/hold.odb $(4) flow/lib/eco.tcl flow/eco/$(1).tcl $$(PART_FLOW)
	$$(call layout,jcpr_part,eco,$(2),$(4),)

$(2)/hold.odb: $(2)/route.odb flow/lib/hold_repair.tcl
	$$(call layout,jcpr_part,hold_repair,$(2),,)

$(2)/final.odb: $(2)/hold.odb flow/lib/final.tcl
	$$(call layout,jcpr_part,final,$(2),,)

$(2)/final.gds: $(2)/final.odb flow/lib/gds_merge.py
	$$(call merge_gds,jcpr_part,$(2),$$(PART_MACRO_LEFS),)

$(2)/views/jcpr_part.lef: $(2)/final.odb flow/lib/abstract.tcl
	$$(call timing_view,jcpr_part,slow,$(2),)
	$$(call timing_view,jcpr_part,fast,$(2),)
	$$(call timing_view,jcpr_part,typical,$(2),)

$(5)/final.def: $(FLOW_DIR)/jcpr/final.def
	mkdir -p $(5)/synth
	cp $(FLOW_DIR)/jcpr/synth/jcpr.v $(5)/synth/jcpr.v
	cp $$< $$@

$(5)/final.gds: $(5)/final.def $(2)/final.gds $(2)/views/jcpr_part.lef flow/lib/gds_merge.py
	cmp $(FLOW_DIR)/jcpr_part/views/jcpr_part.lef $(2)/views/jcpr_part.lef
	$$(call merge_gds,jcpr,$(5),$$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(2)/views/jcpr_part.lef,$(2)/final.gds)
endef

# Routing and final stage of a metal-only ECO: $(call metal_eco_stage,PART_DIR,BASE_FLOW_DIR,TOP_DIR)
# Only the nets whose pins the spare wiring changed are routed, on the layers
# of ECO_LAYERS, with every other wire held. The final stage adds no fill,
# since the base's fill stays, and the top is handled as in a placement ECO.
ECO_LAYERS ?= M2-M3
define metal_eco_stage
$(1)/route.def: export ECO_DEF = $(1)/eco.def
$(1)/route.def: export ECO_NETS = $(1)/reports/eco_nets.txt
$(1)/route.def: export ECO_LAYERS := $(ECO_LAYERS)
$(1)/route.def: $(1)/eco.odb flow/lib/eco_route.tcl
	$$(call layout,jcpr_part,eco_route,$(1),,)

$(1)/final.odb: $(1)/route.def flow/lib/eco_final.tcl
	$$(call layout,jcpr_part,eco_final,$(1),,)

$(1)/final.gds: $(1)/final.odb flow/lib/gds_merge.py
	$$(call merge_gds,jcpr_part,$(1),$$(PART_MACRO_LEFS),)

$(1)/views/jcpr_part.lef: $(1)/final.odb flow/lib/abstract.tcl
	$$(call timing_view,jcpr_part,slow,$(1),)
	$$(call timing_view,jcpr_part,fast,$(1),)
	$$(call timing_view,jcpr_part,typical,$(1),)

$(3)/final.def: $(FLOW_DIR)/jcpr/final.def
	mkdir -p $(3)/synth
	cp $(FLOW_DIR)/jcpr/synth/jcpr.v $(3)/synth/jcpr.v
	cp $$< $$@

# The final database is read from the router's DEF, which lists the supply
# pins in another order, so the abstracts are compared pin by pin.
$(3)/final.gds: $(3)/final.def $(1)/final.gds $(1)/views/jcpr_part.lef flow/lib/gds_merge.py scripts/same_abstract.py
	python3 scripts/same_abstract.py $(FLOW_DIR)/jcpr_part/views/jcpr_part.lef $(1)/views/jcpr_part.lef
	$$(call merge_gds,jcpr,$(3),$$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(1)/views/jcpr_part.lef,$(1)/final.gds)
endef

$(eval $(call eco_stage,follow,$(FOLLOW_PART_DIR),$(FOLLOW_BASE),$(FOLLOW_PART_DIR)/eco_netlist.v,$(FOLLOW_TOP_DIR)))
ifeq ($(ECO_METAL),1)
$(eval $(call metal_eco_stage,$(ECO_PART_DIR),$(ECO_BASE),$(ECO_TOP_DIR)))

# The revision's synthesis builds its operators as the base's did
# A metal-only ECO keeps the base's gates, so the proof's reference must
# build the unchanged multipliers as the base did, or their bits stay undecided.
$(ECO_PART_DIR)/synth/jcpr_part.v spare-equivalence spare-equivalence-swapped: private SYNTH_LIKE = $(ECO_BASE)/jcpr_part/synth/choices.txt
# The base's synthesis writes its choices just before its netlist, so the
# netlist stands for both: a rule for the choices alone would be out of date
# by that half second, and make -q would call the pilot out of date.
$(ECO_PART_DIR)/synth/jcpr_part.v: $(ECO_BASE)/jcpr_part/synth/jcpr_part.v
else
$(eval $(call eco_stage,pilot,$(ECO_PART_DIR),$(ECO_BASE),$(ECO_PART_DIR)/synth/jcpr_part.v,$(ECO_TOP_DIR)))
endif

follow-part: $(FOLLOW_PART_DIR)/final.gds $(FOLLOW_PART_DIR)/views/jcpr_part.lef $(FOLLOW_PART_DIR)/synth/jcpr_part.v
follow-top: $(FOLLOW_TOP_DIR)/final.gds
eco-part: $(ECO_PART_DIR)/final.gds $(ECO_PART_VIEWS)/jcpr_part.lef
eco-top: $(ECO_TOP_DIR)/final.gds

# Count the follow change's cone as the pilot ECO would copy it
# Every gate in the fan-in of the changed stores is copied unless a net of the
# base is proved equal to its output; this gave the count that chose the
# spliced logic above.
.PHONY: follow-cone
follow-cone: $(FOLLOW_PART_DIR)/synth/jcpr_part.v $(FOLLOW_PART_DIR)/base.v scripts/eco_match.py
	python3 scripts/eco_match.py --base $(FOLLOW_PART_DIR)/base.v --new $(FOLLOW_PART_DIR)/synth/jcpr_part.v \
	  --liberty $(EQ_LIBS) --registers 'g_refine*.u_refine.store*' --out $(FOLLOW_PART_DIR)/cone_map.txt

# Equivalence of each ECO's routed partition with its revision's RTL
# The hold database is the ECO's logic; the final stage adds only fill.
.PHONY: equivalence-follow equivalence-pilot
equivalence-follow: EQ_BUDGET_S = 900
equivalence-follow: $(FOLLOW_PART_DIR)/hold.odb $(FOLLOW_PART_DIR)/synth/jcpr_part.v
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.follow.v)
	$(call equivalence,jcpr_part,$(PART_SDC),$(FOLLOW_PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.follow.v,$(EQ_DIR)/jcpr_part_follow,$(FOLLOW_RTL_FILES))

equivalence-pilot: EQ_BUDGET_S = 900
equivalence-pilot: $(ECO_PART_DIR)/hold.odb $(ECO_PART_DIR)/synth/jcpr_part.v
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.pilot.v)
	$(call equivalence,jcpr_part,$(PART_SDC),$(ECO_PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.pilot.v,$(EQ_DIR)/jcpr_part_pilot,$(ECO_RTL_FILES))

# Metal-only ECO on the spare cells of a base
# The changed registers' fan-in is cut out of the revision's synthesis at the
# base's register outputs and ports, as the placement ECO copies it, mapped
# onto the spare cell types, proved equal to the cut, and wired onto free
# spares of the base's final partition. The revision's synthesis stays the
# reference of its equivalence.
SPARE_ECO_NAME := pilot_spares
SPARE_DIR = $(ECO_PART_DIR)/spares

.PHONY: spare-map spare-eco

$(SPARE_DIR)/base.v: $(ECO_BASE)/jcpr_part/final.odb
	$(call layout_netlist,$<,$@)

$(SPARE_DIR)/pilot_cells.v: $(ECO_PART_DIR)/synth/jcpr_part.v $(SPARE_DIR)/base.v flow/eco/pilot.tcl scripts/eco_cone.py
	python3 scripts/eco_cone.py --base $(SPARE_DIR)/base.v --new $< --liberty $(EQ_LIBS) --settings flow/eco/pilot.tcl \
	  --module jcpr_pilot_logic --out $@ --boundary $(SPARE_DIR)/boundary.txt --logic $(SPARE_DIR)/pilot_logic.v

$(SPARE_DIR)/pilot_spares.v: $(SPARE_DIR)/pilot_cells.v flow/eco/$(SPARE_ECO_NAME).tcl tools/spare_map.tcl
	$(call spare_map,$(SPARE_DIR)/pilot_logic.v,jcpr_pilot_logic,flow/eco/$(SPARE_ECO_NAME).tcl,$@)

$(SPARE_DIR)/proof.done: $(SPARE_DIR)/pilot_spares.v
	rm -f $@
	$(call spare_map_proof,$(SPARE_DIR)/pilot_cells.v,$<,jcpr_pilot_logic,$(SPARE_DIR)/proof)
	touch $@

$(SPARE_DIR)/spare_counts.txt: $(SPARE_DIR)/pilot_spares.v $(ECO_BASE)/jcpr_part/final.def scripts/spare_counts.py
	python3 scripts/spare_counts.py --netlist $< --boundary $(SPARE_DIR)/boundary.txt \
	  --settings flow/eco/$(SPARE_ECO_NAME).tcl --def $(ECO_BASE)/jcpr_part/final.def --out $@

spare-map: $(SPARE_DIR)/proof.done $(SPARE_DIR)/spare_counts.txt

# Wire the mapped logic onto the nearest free spares
# Only connections change. The database and DEF keep every cell, and the
# nets whose pins changed keep their wires above ECO_LAYERS, with the shapes
# on their old pins cut off, for the router to join the new pins to.
$(ECO_PART_DIR)/eco.odb: export BASE_DATABASE = $(ECO_BASE)/jcpr_part/final.odb
$(ECO_PART_DIR)/eco.odb: export ECO_NAME = $(SPARE_ECO_NAME)
$(ECO_PART_DIR)/eco.odb: export ECO_BOUNDARY = $(SPARE_DIR)/boundary.txt
$(ECO_PART_DIR)/eco.odb: export ECO_LAYERS := $(ECO_LAYERS)
$(ECO_PART_DIR)/eco.odb: $(ECO_BASE)/jcpr_part/final.odb $(SPARE_DIR)/proof.done flow/lib/eco_spares.tcl \
  flow/lib/spare_cells.tcl flow/eco/$(SPARE_ECO_NAME).tcl $(PART_FLOW)
	$(call layout,jcpr_part,eco_spares,$(ECO_PART_DIR),$(SPARE_DIR)/pilot_spares.v,)

spare-eco: $(ECO_PART_DIR)/eco.odb

# Netlist of the metal-only ECO before layout
# The base's synthesis with the mapped logic spliced in under the names of its
# spares: the netlist that the ECO's layout is made from, as the base's layout
# is made from the base's synthesis. Sign-off proves the final layout equal to
# it and to the revision's RTL.
$(ECO_PART_DIR)/eco_synth.v: $(ECO_PART_DIR)/eco.odb $(ECO_BASE)/jcpr_part/synth/jcpr_part.v scripts/spare_synth_netlist.py
	python3 scripts/spare_synth_netlist.py --base $(ECO_BASE)/jcpr_part/synth/jcpr_part.v --logic $(SPARE_DIR)/pilot_spares.v \
	  --boundary $(SPARE_DIR)/boundary.txt --spares $(ECO_PART_DIR)/reports/eco_spares.txt --out $@

ifeq ($(ECO_METAL),1)
eco-part: $(ECO_PART_DIR)/eco_synth.v
endif

# Equivalence of the wired spares with the revision's RTL
# The proof reads a copy of the netlist in which each spare flop bears the
# name of the register it holds, and the spare flops that the ECO left unused
# are taken out: each reaches only scan inputs, which no flop reads with
# scan_en at 0, and the script fails if one reaches any other pin. The
# registers then pair one to one with the RTL's and are compared so, since
# among free registers the search found no relation (records r25 and r27).
SPARE_EQ_NETLIST = $(EQ_DIR)/jcpr_part.paired.v
UNUSED_SPARE_FLOPS ?=

.PHONY: spare-equivalence spare-equivalence-swapped
$(SPARE_EQ_NETLIST): $(ECO_PART_DIR)/final.odb scripts/spare_flop_names.py scripts/drop_unused_spares.py
	$(call layout_netlist,$<,$(EQ_DIR)/jcpr_part.metal.v)
	python3 scripts/spare_flop_names.py --netlist $(EQ_DIR)/jcpr_part.metal.v --boundary $(SPARE_DIR)/boundary.txt \
	  --spares $(ECO_PART_DIR)/reports/eco_spares.txt --out $(EQ_DIR)/jcpr_part.spares.v
	python3 scripts/drop_unused_spares.py --netlist $(EQ_DIR)/jcpr_part.spares.v --out $@ \
	  $(if $(UNUSED_SPARE_FLOPS),--expect $(UNUSED_SPARE_FLOPS))

spare-equivalence: EQ_BUDGET_S = 900
spare-equivalence: $(SPARE_EQ_NETLIST) $(ECO_PART_DIR)/synth/jcpr_part.v
	$(call equivalence,jcpr_part,$(PART_SDC),$(ECO_PART_DIR)/synth/jcpr_part.v,$(SPARE_EQ_NETLIST),$(EQ_DIR)/jcpr_part_spares,$(ECO_RTL_FILES),paired)

# The same proof of a copy with one gate of the mapped logic changed, which must end not equal
# SWAP_NAME names the copy and its proof's folder, and SWAP_ARGS chooses the gate
# (the first NAND2 of the mapped logic, which becomes a NOR2, by default).
SWAP_NAME ?= swapped
SWAP_ARGS ?=
spare-equivalence-swapped: EQ_BUDGET_S = 900
spare-equivalence-swapped: $(SPARE_EQ_NETLIST) $(ECO_PART_DIR)/synth/jcpr_part.v scripts/swap_mapped_gate.py
	python3 scripts/swap_mapped_gate.py --netlist $(SPARE_EQ_NETLIST) --out $(EQ_DIR)/jcpr_part.$(SWAP_NAME).v $(SWAP_ARGS)
	$(call equivalence,jcpr_part,$(PART_SDC),$(ECO_PART_DIR)/synth/jcpr_part.v,$(EQ_DIR)/jcpr_part.$(SWAP_NAME).v,$(EQ_DIR)/jcpr_part_$(SWAP_NAME),$(ECO_RTL_FILES),paired)
