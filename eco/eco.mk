# The pilot revision: a metal-only ECO on the spare cells of the base

# Patches of the pilot revision
# The base sources are the repository's own. The pilot revision is a copy of
# them with these patches applied.
PILOT_PATCHES := eco/pilot_rtl.patch eco/pilot_bench.patch
ECO_SRC ?= build/eco/src
ECO_PATCHES ?= $(PILOT_PATCHES)
SOURCE_PERIOD_NS ?=
SOURCE_GRADE ?=
ECO_COPIED := rtl tb tests models designs design.json doc

.PHONY: eco-sources bench-pilot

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

eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_SOURCE_INPUTS) $(ECO_PATCHES)
	$(call eco_sources,$(ECO_SRC),$(ECO_PATCHES),$(SOURCE_PERIOD_NS),$(SOURCE_GRADE))

# Run every bench run of the pilot revision in the simulator
bench-pilot: $(ECO_SRC)/design.json
	$(call simulate_bench,build/bench-pilot,$(ECO_SRC))

# Each revision's sources, in the base order with new files behind
patched_rtl = $(addprefix $(1)/,$(BASE_RTL_FILES) $(if $(2),$(filter-out $(BASE_RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(2)))))
ECO_RTL_FILES := $(call patched_rtl,$(ECO_SRC),$(ECO_PATCHES))

# Folders of the ECO
# The ECO starts from the base's final partition and writes everything it
# makes into a flow folder of its own.
ECO_FLOW_DIR ?= build/flow-pilot
ECO_BASE ?= $(FLOW_DIR)
ECO_PART_DIR := $(ECO_FLOW_DIR)/jcpr_part
ECO_TOP_DIR := $(ECO_FLOW_DIR)/jcpr
ECO_PART_VIEWS := $(ECO_PART_DIR)/views

.PHONY: eco-synth eco-part eco-top

# Synthesis of the pilot revision's partition
# This netlist is the reference for the revision's equivalence. A metal-only
# ECO keeps the base's gates, so the reference must build the unchanged
# multipliers as the base did, or their bits stay undecided.
eco-synth: $(ECO_PART_DIR)/synth/jcpr_part.v

$(ECO_PART_DIR)/synth/jcpr_part.v spare-equivalence spare-equivalence-swapped: private SYNTH_LIKE = $(ECO_BASE)/jcpr_part/synth/choices.txt
# The base's synthesis writes its choices just before its netlist, so the
# netlist stands for both: a rule for the choices alone would be out of date
# by that half second, and make -q would call the pilot out of date.
$(ECO_PART_DIR)/synth/jcpr_part.v: $(ECO_SRC)/design.json $(PART_SDC) tools/synth.tcl $(ECO_BASE)/jcpr_part/synth/jcpr_part.v
	$(call synthesize,jcpr_part,$(PART_SDC),$(ECO_PART_DIR)/synth,,$(ECO_RTL_FILES))

# Routing and final stage of a metal-only ECO: $(call metal_eco_stage,PART_DIR,BASE_FLOW_DIR,TOP_DIR)
# Only the nets whose pins the spare wiring changed are routed, on the layers
# of ECO_LAYERS, with every other wire held. The final stage adds no fill,
# since the base's fill stays. The top is the base top's layout, copied, and
# only its GDS is merged again with the new partition, whose abstract must
# equal the one the top was made with, since pins, outline and macros are frozen.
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

$(eval $(call metal_eco_stage,$(ECO_PART_DIR),$(ECO_BASE),$(ECO_TOP_DIR)))

eco-part: $(ECO_PART_DIR)/final.gds $(ECO_PART_VIEWS)/jcpr_part.lef $(ECO_PART_DIR)/eco_synth.v
eco-top: $(ECO_TOP_DIR)/final.gds

# Equivalence of each revision's final partition with its RTL
# The pilot's proof pairs the registers one to one, on a copy without the spare
# flops that the ECO left unused (PILOT_UNUSED_SPARE_FLOPS of them).
.PHONY: equivalence-base equivalence-pilot
PILOT_UNUSED_SPARE_FLOPS ?= 17

equivalence-base:
	$(MAKE) --no-print-directory EQ_DIR=build/eq-base equivalence-final

equivalence-pilot: eco-sources
	$(MAKE) --no-print-directory EQ_DIR=build/eq-pilot UNUSED_SPARE_FLOPS=$(PILOT_UNUSED_SPARE_FLOPS) spare-equivalence

# Metal-only ECO on the spare cells of a base
# The changed registers' fan-in is cut out of the revision's synthesis at the
# base's register outputs and ports, mapped onto the spare cell types, proved
# equal to the cut, and wired onto free spares of the base's final partition. The revision's synthesis stays the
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
