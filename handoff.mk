# Hand-off of both revisions of both speed grades

HANDOFF_DIR ?= build/handoff
HANDOFF_BASE_DIR ?= $(FLOW_DIR)
HANDOFF_PILOT_DIR ?= $(ECO_FLOW_DIR)
HANDOFF_GRADE_DIR ?= $(GRADE_FLOW_DIR)
HANDOFF_GRADE_PILOT_DIR ?= $(GRADE_PILOT_FLOW_DIR)
HANDOFF_RUN_DIR ?= $(SIGNOFF_RUN_DIR)
HANDOFF_LEFS = $(PLATFORM_DIR)/lef

# Files of the hand-off
# One row a file: its place in the hand-off, its source, and what makes the
# source. The final netlists are not listed here, since they are written from
# each level's DEF below.
define HANDOFF_FILES
base/jcpr_part/jcpr_part.gds           $(HANDOFF_BASE_DIR)/jcpr_part/final.gds                      make gds-part abstract-part
base/jcpr_part/jcpr_part.def           $(HANDOFF_BASE_DIR)/jcpr_part/final.def                      make gds-part abstract-part
base/jcpr_part/jcpr_part.synth.v       $(HANDOFF_BASE_DIR)/jcpr_part/synth/jcpr_part.v              make synth-part
base/jcpr_part/jcpr_part.func.sdc      constraints/jcpr_part.func.sdc                               the repository
base/jcpr_part/jcpr_part.shift.sdc     constraints/jcpr_part.shift.sdc                              the repository
base/jcpr_part/jcpr_part.SS.spef       $(HANDOFF_RUN_DIR)/jcpr_part.full/parasitics/SS.spef  signoff run signoff/jcpr_part.toml --out $(HANDOFF_RUN_DIR)/jcpr_part.full
base/jcpr_part/jcpr_part.TT.spef       $(HANDOFF_RUN_DIR)/jcpr_part.full/parasitics/TT.spef  signoff run signoff/jcpr_part.toml --out $(HANDOFF_RUN_DIR)/jcpr_part.full
base/jcpr_part/jcpr_part.FF.spef       $(HANDOFF_RUN_DIR)/jcpr_part.full/parasitics/FF.spef  signoff run signoff/jcpr_part.toml --out $(HANDOFF_RUN_DIR)/jcpr_part.full
base/jcpr_part/jcpr_part.lef           $(HANDOFF_BASE_DIR)/jcpr_part/views/jcpr_part.lef            make gds-part abstract-part
base/jcpr_part/jcpr_part_slow.lib      $(HANDOFF_BASE_DIR)/jcpr_part/signoff-views/jcpr_part_slow.lib make signoff-run-jcpr
base/jcpr_part/jcpr_part_fast.lib      $(HANDOFF_BASE_DIR)/jcpr_part/signoff-views/jcpr_part_fast.lib make signoff-run-jcpr
base/jcpr_part/jcpr_part_typical.lib   $(HANDOFF_BASE_DIR)/jcpr_part/signoff-views/jcpr_part_typical.lib make signoff-run-jcpr
base/jcpr/jcpr.gds                     $(HANDOFF_BASE_DIR)/jcpr/final.gds                           make gds-top
base/jcpr/jcpr.def                     $(HANDOFF_BASE_DIR)/jcpr/final.def                           make gds-top
base/jcpr/jcpr.synth.v                 $(HANDOFF_BASE_DIR)/jcpr/synth/jcpr.v                        make gds-top
base/jcpr/jcpr.func.sdc                constraints/jcpr.func.sdc                                    the repository
base/jcpr/jcpr.shift.sdc               constraints/jcpr.shift.sdc                                   the repository
base/jcpr/jcpr.SS.spef                 $(HANDOFF_RUN_DIR)/jcpr.full/parasitics/SS.spef       signoff run signoff/jcpr.toml --out $(HANDOFF_RUN_DIR)/jcpr.full
base/jcpr/jcpr.TT.spef                 $(HANDOFF_RUN_DIR)/jcpr.full/parasitics/TT.spef       signoff run signoff/jcpr.toml --out $(HANDOFF_RUN_DIR)/jcpr.full
base/jcpr/jcpr.FF.spef                 $(HANDOFF_RUN_DIR)/jcpr.full/parasitics/FF.spef       signoff run signoff/jcpr.toml --out $(HANDOFF_RUN_DIR)/jcpr.full
pilot/jcpr_part/jcpr_part.gds          $(HANDOFF_PILOT_DIR)/jcpr_part/final.gds                     make eco-part
pilot/jcpr_part/jcpr_part.def          $(HANDOFF_PILOT_DIR)/jcpr_part/final.def                     make eco-part
pilot/jcpr_part/jcpr_part.synth.v      $(HANDOFF_PILOT_DIR)/jcpr_part/synth/jcpr_part.v             make eco-synth
pilot/jcpr_part/jcpr_part.func.sdc     constraints/jcpr_part.func.sdc                               the repository
pilot/jcpr_part/jcpr_part.shift.sdc    constraints/jcpr_part.shift.sdc                              the repository
pilot/jcpr_part/jcpr_part.SS.spef      $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full/parasitics/SS.spef   signoff run signoff/jcpr_part_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full
pilot/jcpr_part/jcpr_part.TT.spef      $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full/parasitics/TT.spef   signoff run signoff/jcpr_part_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full
pilot/jcpr_part/jcpr_part.FF.spef      $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full/parasitics/FF.spef   signoff run signoff/jcpr_part_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_pilot.full
pilot/jcpr_part/jcpr_part.lef          $(HANDOFF_PILOT_DIR)/jcpr_part/views/jcpr_part.lef           make eco-part
pilot/jcpr_part/jcpr_part_slow.lib     $(HANDOFF_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_slow.lib make signoff-run-jcpr_pilot
pilot/jcpr_part/jcpr_part_fast.lib     $(HANDOFF_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_fast.lib make signoff-run-jcpr_pilot
pilot/jcpr_part/jcpr_part_typical.lib  $(HANDOFF_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_typical.lib make signoff-run-jcpr_pilot
pilot/jcpr/jcpr.gds                    $(HANDOFF_PILOT_DIR)/jcpr/final.gds                          make eco-top
pilot/jcpr/jcpr.def                    $(HANDOFF_PILOT_DIR)/jcpr/final.def                          make eco-top
pilot/jcpr/jcpr.synth.v                $(HANDOFF_PILOT_DIR)/jcpr/synth/jcpr.v                       make eco-top
pilot/jcpr/jcpr.func.sdc               constraints/jcpr.func.sdc                                    the repository
pilot/jcpr/jcpr.shift.sdc              constraints/jcpr.shift.sdc                                   the repository
pilot/jcpr/jcpr.SS.spef                $(HANDOFF_RUN_DIR)/jcpr_pilot.full/parasitics/SS.spef        signoff run signoff/jcpr_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_pilot.full
pilot/jcpr/jcpr.TT.spef                $(HANDOFF_RUN_DIR)/jcpr_pilot.full/parasitics/TT.spef        signoff run signoff/jcpr_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_pilot.full
pilot/jcpr/jcpr.FF.spef                $(HANDOFF_RUN_DIR)/jcpr_pilot.full/parasitics/FF.spef        signoff run signoff/jcpr_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_pilot.full
g1125-base/jcpr_part/jcpr_part.gds     $(HANDOFF_GRADE_DIR)/jcpr_part/final.gds                     make grade-part
g1125-base/jcpr_part/jcpr_part.def     $(HANDOFF_GRADE_DIR)/jcpr_part/final.def                     make grade-part
g1125-base/jcpr_part/jcpr_part.synth.v $(HANDOFF_GRADE_DIR)/jcpr_part/synth/jcpr_part.v             make grade-synth
g1125-base/jcpr_part/jcpr_part.func.sdc constraints/jcpr_part_g1125.func.sdc                         the repository
g1125-base/jcpr_part/jcpr_part.shift.sdc constraints/jcpr_part.shift.sdc                              the repository
g1125-base/jcpr_part/jcpr_part.SS.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full/parasitics/SS.spef   signoff run signoff/jcpr_part_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full
g1125-base/jcpr_part/jcpr_part.TT.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full/parasitics/TT.spef   signoff run signoff/jcpr_part_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full
g1125-base/jcpr_part/jcpr_part.FF.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full/parasitics/FF.spef   signoff run signoff/jcpr_part_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125.full
g1125-base/jcpr_part/jcpr_part.lef     $(HANDOFF_GRADE_DIR)/jcpr_part/views/jcpr_part.lef           make grade-part
g1125-base/jcpr_part/jcpr_part_slow.lib $(HANDOFF_GRADE_DIR)/jcpr_part/signoff-views/jcpr_part_slow.lib make signoff-run-jcpr_g1125
g1125-base/jcpr_part/jcpr_part_fast.lib $(HANDOFF_GRADE_DIR)/jcpr_part/signoff-views/jcpr_part_fast.lib make signoff-run-jcpr_g1125
g1125-base/jcpr_part/jcpr_part_typical.lib $(HANDOFF_GRADE_DIR)/jcpr_part/signoff-views/jcpr_part_typical.lib make signoff-run-jcpr_g1125
g1125-base/jcpr/jcpr.gds               $(HANDOFF_GRADE_DIR)/jcpr/final.gds                          make grade-top
g1125-base/jcpr/jcpr.def               $(HANDOFF_GRADE_DIR)/jcpr/final.def                          make grade-top
g1125-base/jcpr/jcpr.synth.v           $(HANDOFF_GRADE_DIR)/jcpr/synth/jcpr.v                       make grade-top
g1125-base/jcpr/jcpr.func.sdc          constraints/jcpr_g1125.func.sdc                              the repository
g1125-base/jcpr/jcpr.shift.sdc         constraints/jcpr_g1125.shift.sdc                             the repository
g1125-base/jcpr/jcpr.SS.spef           $(HANDOFF_RUN_DIR)/jcpr_g1125.full/parasitics/SS.spef        signoff run signoff/jcpr_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125.full
g1125-base/jcpr/jcpr.TT.spef           $(HANDOFF_RUN_DIR)/jcpr_g1125.full/parasitics/TT.spef        signoff run signoff/jcpr_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125.full
g1125-base/jcpr/jcpr.FF.spef           $(HANDOFF_RUN_DIR)/jcpr_g1125.full/parasitics/FF.spef        signoff run signoff/jcpr_g1125.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125.full
g1125-pilot/jcpr_part/jcpr_part.gds    $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/final.gds               make grade-pilot
g1125-pilot/jcpr_part/jcpr_part.def    $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/final.def               make grade-pilot
g1125-pilot/jcpr_part/jcpr_part.synth.v $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/synth/jcpr_part.v       make grade-pilot
g1125-pilot/jcpr_part/jcpr_part.func.sdc constraints/jcpr_part_g1125.func.sdc                         the repository
g1125-pilot/jcpr_part/jcpr_part.shift.sdc constraints/jcpr_part.shift.sdc                              the repository
g1125-pilot/jcpr_part/jcpr_part.SS.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full/parasitics/SS.spef signoff run signoff/jcpr_part_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full
g1125-pilot/jcpr_part/jcpr_part.TT.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full/parasitics/TT.spef signoff run signoff/jcpr_part_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full
g1125-pilot/jcpr_part/jcpr_part.FF.spef $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full/parasitics/FF.spef signoff run signoff/jcpr_part_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_part_g1125_pilot.full
g1125-pilot/jcpr_part/jcpr_part.lef    $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/views/jcpr_part.lef     make grade-pilot
g1125-pilot/jcpr_part/jcpr_part_slow.lib $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_slow.lib make signoff-run-jcpr_g1125_pilot
g1125-pilot/jcpr_part/jcpr_part_fast.lib $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_fast.lib make signoff-run-jcpr_g1125_pilot
g1125-pilot/jcpr_part/jcpr_part_typical.lib $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/signoff-views/jcpr_part_typical.lib make signoff-run-jcpr_g1125_pilot
g1125-pilot/jcpr/jcpr.gds              $(HANDOFF_GRADE_PILOT_DIR)/jcpr/final.gds                    make grade-pilot
g1125-pilot/jcpr/jcpr.def              $(HANDOFF_GRADE_PILOT_DIR)/jcpr/final.def                    make grade-pilot
g1125-pilot/jcpr/jcpr.synth.v          $(HANDOFF_GRADE_PILOT_DIR)/jcpr/synth/jcpr.v                 make grade-pilot
g1125-pilot/jcpr/jcpr.func.sdc         constraints/jcpr_g1125.func.sdc                              the repository
g1125-pilot/jcpr/jcpr.shift.sdc        constraints/jcpr_g1125.shift.sdc                             the repository
g1125-pilot/jcpr/jcpr.SS.spef          $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full/parasitics/SS.spef  signoff run signoff/jcpr_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full
g1125-pilot/jcpr/jcpr.TT.spef          $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full/parasitics/TT.spef  signoff run signoff/jcpr_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full
g1125-pilot/jcpr/jcpr.FF.spef          $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full/parasitics/FF.spef  signoff run signoff/jcpr_g1125_pilot.toml --out $(HANDOFF_RUN_DIR)/jcpr_g1125_pilot.full
eco/flow/lib/eco_spares.tcl            flow/lib/eco_spares.tcl                                      the repository
eco/flow/lib/spare_cells.tcl           flow/lib/spare_cells.tcl                                     the repository
eco/flow/lib/eco_route.tcl             flow/lib/eco_route.tcl                                       the repository
eco/flow/lib/eco_final.tcl             flow/lib/eco_final.tcl                                       the repository
eco/flow/eco/pilot.tcl                 flow/eco/pilot.tcl                                           the repository
eco/flow/eco/pilot_spares.tcl          flow/eco/pilot_spares.tcl                                    the repository
eco/flow/g1125/eco_pilot.tcl           flow/g1125/eco_pilot.tcl                                     the repository
eco/scripts/eco_cone.py                scripts/eco_cone.py                                          the repository
eco/scripts/eco_match.py               scripts/eco_match.py                                         the repository
eco/scripts/spare_synth_netlist.py     scripts/spare_synth_netlist.py                               the repository
eco/eco/eco.mk                         eco/eco.mk                                                   the repository
eco/eco/pilot_rtl.patch                eco/pilot_rtl.patch                                          the repository
eco/eco/pilot_bench.patch              eco/pilot_bench.patch                                        the repository
records/runs.rst                       runs/runs.rst                                                the repository
records/signoff.csv                    runs/signoff.csv                                             the repository
records/pending                        signoff/pending                                              the repository
endef

# Final netlists, with and without physical-only cells
# One row a level: its folder in the hand-off, the level, its DEF and the macro views that the DEF places.
define HANDOFF_NETLISTS
base/jcpr_part   jcpr_part  $(HANDOFF_BASE_DIR)/jcpr_part/final.def   $(HANDOFF_LEFS)/fakeregfile_32x46.lef $(HANDOFF_LEFS)/fakeregfile_128x64.lef
base/jcpr        jcpr       $(HANDOFF_BASE_DIR)/jcpr/final.def        $(HANDOFF_LEFS)/fakeregfile_64x64.lef $(HANDOFF_BASE_DIR)/jcpr_part/views/jcpr_part.lef
pilot/jcpr_part  jcpr_part  $(HANDOFF_PILOT_DIR)/jcpr_part/final.def  $(HANDOFF_LEFS)/fakeregfile_32x46.lef $(HANDOFF_LEFS)/fakeregfile_128x64.lef
pilot/jcpr       jcpr       $(HANDOFF_PILOT_DIR)/jcpr/final.def       $(HANDOFF_LEFS)/fakeregfile_64x64.lef $(HANDOFF_PILOT_DIR)/jcpr_part/views/jcpr_part.lef
g1125-base/jcpr_part   jcpr_part  $(HANDOFF_GRADE_DIR)/jcpr_part/final.def   $(HANDOFF_LEFS)/fakeregfile_32x46.lef $(HANDOFF_LEFS)/fakeregfile_128x64.lef
g1125-base/jcpr        jcpr       $(HANDOFF_GRADE_DIR)/jcpr/final.def        $(HANDOFF_LEFS)/fakeregfile_64x64.lef $(HANDOFF_GRADE_DIR)/jcpr_part/views/jcpr_part.lef
g1125-pilot/jcpr_part  jcpr_part  $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/final.def  $(HANDOFF_LEFS)/fakeregfile_32x46.lef $(HANDOFF_LEFS)/fakeregfile_128x64.lef
g1125-pilot/jcpr       jcpr       $(HANDOFF_GRADE_PILOT_DIR)/jcpr/final.def       $(HANDOFF_LEFS)/fakeregfile_64x64.lef $(HANDOFF_GRADE_PILOT_DIR)/jcpr_part/views/jcpr_part.lef
endef

# Layout targets that must be up to date with their sources
HANDOFF_TARGETS := gds-part abstract-part gds-top eco-part eco-top

handoff: export HANDOFF_TABLE = $(HANDOFF_FILES)
handoff: export HANDOFF_NETLIST_TABLE = $(HANDOFF_NETLISTS)
handoff: scripts/handoff.py scripts/handoff_netlists.tcl
	python3 scripts/handoff.py check
# Check that no layout is out of date, without building any
	@status=0; \
	for target in $(HANDOFF_TARGETS); do \
	  $(MAKE) --no-print-directory -q FLOW_DIR=$(HANDOFF_BASE_DIR) ECO_FLOW_DIR=$(HANDOFF_PILOT_DIR) $$target \
	    || { echo "handoff: the products of make $$target are older than their sources; run make $$target"; status=1; }; \
	done; \
	$(grade_make) -q gds-part abstract-part gds-top \
	  || { echo "handoff: the grade's base layouts are older than their sources; run make grade-top"; status=1; }; \
	$(grade_pilot_make) -q eco-part eco-top \
	  || { echo "handoff: the grade's pilot layouts are older than their sources; run make grade-pilot"; status=1; }; \
	exit $$status
# Copy the listed files
	rm -rf $(HANDOFF_DIR)
	python3 scripts/handoff.py copy $(HANDOFF_DIR)
# Write the final netlists
	@mkdir -p $(HANDOFF_DIR)/logs; \
	echo "$$HANDOFF_NETLIST_TABLE" | while read folder level layout lefs; do \
	  [ -n "$$folder" ] || continue; \
	  log=$(HANDOFF_DIR)/logs/$$(echo $$folder | tr / _)_netlists.log; \
	  LAYOUT=$$layout MACRO_LEFS="$$lefs" NETLIST=$(HANDOFF_DIR)/$$folder/$$level.v \
	    PHYSICAL_NETLIST=$(HANDOFF_DIR)/$$folder/$$level.physical.v \
	    openroad -threads 4 -no_splash -exit scripts/handoff_netlists.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^handoff netlists" $$log || { tail -5 $$log; exit 1; }; \
	done
	python3 scripts/handoff.py manifest $(HANDOFF_DIR)
