# Pilot revision

ECO_SRC := build/eco/src
ECO_PATCHES := eco/pilot_rtl.patch eco/pilot_bench.patch

.PHONY: eco-sources bench-pilot

# Copy the base sources and apply the pilot revision's patches
# The design descriptions name their files from the project's root, so their
# paths are moved into the copy.
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(RTL_FILES) $(wildcard tb/* tests/* models/*) design.json designs/jcpr_part.json $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests models designs design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|tests|models)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json $(ECO_SRC)/designs/jcpr_part.json

# Run every bench run of the pilot revision in the simulator
bench-pilot: $(ECO_SRC)/design.json
	$(call simulate_bench,build/bench-pilot,$(ECO_SRC))

# Pilot revision's sources, in the base order with the new files behind
ECO_NEW_RTL := $(filter-out $(RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(ECO_PATCHES)))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(ECO_NEW_RTL))

# Folders of the ECO
# The ECO starts from the base's routed partition in ECO_BASE, and writes
# everything it makes into ECO_FLOW_DIR.
ECO_FLOW_DIR ?= build/flow-eco
ECO_BASE ?= $(FLOW_DIR)
ECO_PART_DIR := $(ECO_FLOW_DIR)/jcpr_part
ECO_TOP_DIR := $(ECO_FLOW_DIR)/jcpr
ECO_PART_VIEWS := $(ECO_PART_DIR)/views

.PHONY: eco-synth eco-part eco-top

# Synthesis of the pilot revision
# This netlist is the reference for the ECO's equivalence.
eco-synth: $(ECO_PART_DIR)/synth/jcpr_part.v

$(ECO_PART_DIR)/synth/jcpr_part.v: $(ECO_SRC)/design.json constraints/jcpr_part.func.sdc tools/synth.tcl
	$(call synthesize,jcpr_part,constraints/jcpr_part.func.sdc,$(ECO_PART_DIR)/synth,,$(ECO_RTL_FILES))

# ECO on the routed partition
# The ECO stage edits the base's hold database and routes the touched nets.
# Hold repair, fill, GDS and views then run as in the base flow.
ECO_BASE_DATABASE := $(ECO_BASE)/jcpr_part/hold.odb

$(ECO_PART_DIR)/route.odb: export BASE_DATABASE = $(ECO_BASE_DATABASE)
$(ECO_PART_DIR)/route.odb: $(ECO_BASE_DATABASE) $(ECO_PART_DIR)/synth/jcpr_part.v flow/lib/eco.tcl flow/eco/jcpr_part.tcl $(PART_FLOW)
	$(call layout,jcpr_part,eco,$(ECO_PART_DIR),$(ECO_PART_DIR)/synth/jcpr_part.v,)

$(ECO_PART_DIR)/hold.odb: $(ECO_PART_DIR)/route.odb flow/lib/hold_repair.tcl
	$(call layout,jcpr_part,hold_repair,$(ECO_PART_DIR),,)

$(ECO_PART_DIR)/final.odb: $(ECO_PART_DIR)/hold.odb flow/lib/final.tcl
	$(call layout,jcpr_part,final,$(ECO_PART_DIR),,)

$(ECO_PART_DIR)/final.gds: $(ECO_PART_DIR)/final.odb flow/lib/gds_merge.py
	$(call merge_gds,jcpr_part,$(ECO_PART_DIR),$(PART_MACRO_LEFS),)

$(ECO_PART_VIEWS)/jcpr_part.lef: $(ECO_PART_DIR)/final.odb flow/lib/abstract.tcl
	$(call timing_view,jcpr_part,slow,$(ECO_PART_DIR),)
	$(call timing_view,jcpr_part,fast,$(ECO_PART_DIR),)
	$(call timing_view,jcpr_part,typical,$(ECO_PART_DIR),)

eco-part: $(ECO_PART_DIR)/final.gds $(ECO_PART_VIEWS)/jcpr_part.lef

# Top of the pilot revision
# The top's layout is the base's, and only its GDS is merged again with the
# ECO partition. The partition's abstract must equal the one that the top was
# made with, which the ECO keeps, since pins, outline and macros are frozen.
$(ECO_TOP_DIR)/final.def: $(ECO_BASE)/jcpr/final.def
	mkdir -p $(ECO_TOP_DIR)/synth
	cp $(ECO_BASE)/jcpr/synth/jcpr.v $(ECO_TOP_DIR)/synth/jcpr.v
	cp $< $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_PART_DIR)/final.gds $(ECO_PART_VIEWS)/jcpr_part.lef flow/lib/gds_merge.py
	cmp $(ECO_BASE)/jcpr_part/views/jcpr_part.lef $(ECO_PART_VIEWS)/jcpr_part.lef
	$(call merge_gds,jcpr,$(ECO_TOP_DIR),$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ECO_PART_VIEWS)/jcpr_part.lef,$(ECO_PART_DIR)/final.gds)

eco-top: $(ECO_TOP_DIR)/final.gds
