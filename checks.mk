# Project checks beyond sign-off

CHECK_DIR := build/checks
CHECK_FLOW_DIR := build/flow
SIGNOFF_RUN_DIR := build/signoff-runs
RESET_X_RTL ?= rtl
RESET_X_DIR ?= $(CHECK_DIR)/reset_x

.PHONY: check-reset-x check-scan check-flat-timing check-targets checks checks-base \
        checks-pilot checks-g1125 checks-g1125-pilot \
        check-targets-base check-targets-pilot check-targets-g1125 check-targets-g1125-pilot

# Shipping revisions
# Each speed grade ships its base and the metal-only pilot ECO on it.
SHIPPING_REVISIONS := base pilot g1125 g1125-pilot

checks: $(addprefix checks-,$(SHIPPING_REVISIONS)) check-spares check-supply-grid check-spares-used check-power-sources

# Inputs of each shipping revision
# A row holds its sources, the flow folder of both levels, the top's netlist,
# the sign-off configurations of the partition and the top, the top's
# functional constraints, and the partition's placement. An ECO top is its
# start's top layout around the new partition, so its netlist is the start's,
# and an ECO partition is placed only in its start (-).
#                    sources              flow folder               top netlist                       partition              top                top constraints              placement
revision_base        = .                  $(CHECK_FLOW_DIR)         $(CHECK_FLOW_DIR)/jcpr/final.v    jcpr_part              jcpr               constraints/jcpr.func.sdc    $(CHECK_FLOW_DIR)/jcpr_part/place.def
revision_pilot       = $(ECO_SRC)         $(ECO_FLOW_DIR)           $(CHECK_FLOW_DIR)/jcpr/final.v    jcpr_part_pilot        jcpr_pilot         constraints/jcpr.func.sdc    -
revision_g1125       = $(GRADE_SRC)       $(GRADE_FLOW_DIR)         $(GRADE_FLOW_DIR)/jcpr/final.v    jcpr_part_g1125        jcpr_g1125         $(GRADE_TOP_SDC)             $(GRADE_FLOW_DIR)/jcpr_part/place.def
revision_g1125-pilot = $(GRADE_PILOT_SRC) $(GRADE_PILOT_FLOW_DIR)   $(GRADE_FLOW_DIR)/jcpr/final.v    jcpr_part_g1125_pilot  jcpr_g1125_pilot   $(GRADE_TOP_SDC)             -

revision_sources = $(word 1,$(revision_$(1)))
revision_flow = $(word 2,$(revision_$(1)))
revision_top_netlist = $(word 3,$(revision_$(1)))
revision_part_config = $(word 4,$(revision_$(1)))
revision_top_config = $(word 5,$(revision_$(1)))
revision_sdc = $(word 6,$(revision_$(1)))
revision_placement = $(filter-out -,$(word 7,$(revision_$(1))))

# Core clock period that the revision's sources state for the bench
revision_period = $(shell python3 -c 'import json, sys; print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"])' $(call revision_sources,$(1))/design.json 2>/dev/null)

# No control output unknown after reset
check-reset-x:
	@test -s $(RESET_X_RTL)/jcpr_pkg.sv || { echo "FAIL reset_x: no RTL in $(RESET_X_RTL)"; exit 1; }
	$(call simulate_reset_x,$(RESET_X_DIR),$(RESET_X_RTL)/jcpr_pkg.sv $(filter-out %/jcpr_pkg.sv,$(wildcard $(RESET_X_RTL)/*.sv)))

# Placed netlists and parasitics estimated from placement
# They stand in for a level whose final netlist does not exist yet.
PLACED_DIR := $(CHECK_DIR)/placed
PLACED_PARTITION_VIEWS := $(firstword $(patsubst %/jcpr_part.lef,%,$(wildcard $(CHECK_FLOW_DIR)/jcpr_part/views/jcpr_part.lef $(CHECK_FLOW_DIR)/jcpr_part/jcpr_part.lef)))

$(PLACED_DIR)/jcpr_part.v: $(CHECK_FLOW_DIR)/jcpr_part/place.def scripts/placed_views.tcl
	mkdir -p $(@D)
	LEVEL=jcpr_part LAYOUT=$< OUT_DIR=$(@D) openroad -threads 4 -no_splash -exit scripts/placed_views.tcl \
	  > $(@D)/jcpr_part.log 2>&1 || { tail -20 $(@D)/jcpr_part.log; exit 1; }

$(PLACED_DIR)/jcpr.v: $(CHECK_FLOW_DIR)/jcpr/place.def scripts/placed_views.tcl
	mkdir -p $(@D)
	LEVEL=jcpr LAYOUT=$< PARTITION_VIEWS=$(PLACED_PARTITION_VIEWS) OUT_DIR=$(@D) \
	  openroad -threads 4 -no_splash -exit scripts/placed_views.tcl > $(@D)/jcpr.log 2>&1 \
	  || { tail -20 $(@D)/jcpr.log; exit 1; }

latest_netlist = $(if $(wildcard $(CHECK_FLOW_DIR)/$(1)/final.v),$(CHECK_FLOW_DIR)/$(1)/final.v,$(PLACED_DIR)/$(1).v)

# Shift through every scan chain
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_TOP_NETLIST ?= $(call latest_netlist,jcpr)
SCAN_PART_NETLIST ?= $(call latest_netlist,jcpr_part)

check-scan: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)
	mkdir -p $(SCAN_DIR)
	CELL_MODELS=$(SCAN_DIR)/cells.v tclsh scripts/cell_models.tcl
	@status=0; \
	TOP_NETLIST=$(SCAN_TOP_NETLIST) PART_NETLIST=$(SCAN_PART_NETLIST) CHAIN_FILE=$(SCAN_DIR)/chains.svh \
	  tclsh scripts/scan_chains.tcl || status=1; \
	$(call simulate_scan_shift,$(SCAN_DIR),$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)) || status=1; \
	exit $$status

# Flat timing at the slow and fast corners, one corner a session
# Until both levels have a final netlist, the placed ones run with estimated
# parasitics and ideal clocks.
FLAT_DIR := $(CHECK_DIR)/flat
# Sign-off runs whose parasitics are read; the corners are the kit's SS and FF
TOP_RUN ?= jcpr.full
PART_RUN ?= jcpr_part.full
FLAT_ROUTED := $(and $(wildcard $(CHECK_FLOW_DIR)/jcpr/final.v),$(wildcard $(CHECK_FLOW_DIR)/jcpr_part/final.v))
FLAT_VIEWS ?= $(if $(FLAT_ROUTED),routed,placed)
FLAT_TOP_NETLIST := $(if $(FLAT_ROUTED),$(CHECK_FLOW_DIR)/jcpr/final.v,$(PLACED_DIR)/jcpr.v)
FLAT_PART_NETLIST := $(if $(FLAT_ROUTED),$(CHECK_FLOW_DIR)/jcpr_part/final.v,$(PLACED_DIR)/jcpr_part.v)
FLAT_SDC ?= constraints/jcpr.func.sdc
# Setup and hold slack kept at each corner, as "Floorplan, clocking and power",
# section "Flat timing", asks
FLAT_SLACK_PS := 5

# A first session finds the clock reference among the top's own registers and
# writes a copy of the constraints with it, which the second session reads.
# The port-register figures of an earlier run are removed first, so that the
# targets check never reads figures that this run did not write.
check-flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@mkdir -p $(FLAT_DIR); status=0; \
	test -s $(FLAT_SDC) || { echo "FAIL flat_timing: no constraints $(FLAT_SDC)"; exit 1; }; \
	for corner in slow fast; do \
	  rm -f $(FLAT_DIR)/port_registers_$$corner.txt; \
	  case $$corner in slow) kit_corner=SS ;; *) kit_corner=FF ;; esac; \
	  if [ "$(FLAT_VIEWS)" = routed ]; then \
	    views=routed; \
	    top_spef=$(SIGNOFF_RUN_DIR)/$(TOP_RUN)/parasitics/$$kit_corner.spef; \
	    part_spef=$(SIGNOFF_RUN_DIR)/$(PART_RUN)/parasitics/$$kit_corner.spef; \
	  else \
	    views=placed; \
	    top_spef=$(PLACED_DIR)/jcpr.spef; \
	    part_spef=$(PLACED_DIR)/jcpr_part.spef; \
	    echo "flat timing: no final netlist at both levels, so the placed ones run with estimated parasitics and ideal clocks"; \
	  fi; \
	  missing=$$(for spef in $$top_spef $$part_spef; do [ -s $$spef ] || echo $$spef; done); \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL flat_timing_$$corner: no parasitics" $$missing; status=1; continue; \
	  fi; \
	  design="CORNER=$$corner VIEWS=$$views TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	    TOP_SPEF=$$top_spef PART_SPEF=$$part_spef REPORT_DIR=$(FLAT_DIR) REQUIRED_SLACK_PS=$(FLAT_SLACK_PS)"; \
	  reference_sdc=$(FLAT_DIR)/constraints_$$corner.sdc; rm -f $$reference_sdc; \
	  echo "flat timing: $$corner corner, clock reference session"; \
	  env $$design STEP=reference SDC=$(FLAT_SDC) REFERENCE_SDC=$$reference_sdc \
	    sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.reference.log 2>&1; \
	  grep -E "^(FAIL|flat timing: .*(reference|clock tree))" $(FLAT_DIR)/$$corner.reference.log; \
	  if [ ! -s $$reference_sdc ]; then \
	    tail -5 $(FLAT_DIR)/$$corner.reference.log; \
	    echo "FAIL flat_timing_$$corner: no clock reference in $$reference_sdc"; status=1; continue; \
	  fi; \
	  echo "flat timing: $$corner corner, timing session"; \
	  env $$design STEP=timing SDC=$$reference_sdc \
	    sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|flat timing)" $(FLAT_DIR)/$$corner.log || { tail -5 $(FLAT_DIR)/$$corner.log; status=1; }; \
	done; \
	exit $$status

# Each shipping revision: reset X on its RTL, scan shift and flat timing on
# its netlists with its own constraints and parasitics, then its targets
# $(call revision_checks,NAME)
define revision_checks
	@echo "$(1) revision: reset X, scan shift, flat timing, targets"; status=0; \
	$(MAKE) --no-print-directory check-reset-x RESET_X_RTL=$(call revision_sources,$(1))/rtl \
	  RESET_X_DIR=$(CHECK_DIR)/reset_x-$(1) || status=1; \
	missing=$$(for netlist in $(call revision_flow,$(1))/jcpr_part/final.v $(call revision_top_netlist,$(1)); do \
	  [ -s $$netlist ] || echo $$netlist; done); \
	if [ -n "$$missing" ]; then \
	  rm -f $(CHECK_DIR)/flat-$(1)/port_registers_*.txt; \
	  echo "FAIL checks_$(1): no final netlist" $$missing", so neither scan shift nor flat timing ran"; status=1; \
	else \
	  $(MAKE) --no-print-directory check-scan SCAN_DIR=$(CHECK_DIR)/scan-$(1) \
	    SCAN_PART_NETLIST=$(call revision_flow,$(1))/jcpr_part/final.v SCAN_TOP_NETLIST=$(call revision_top_netlist,$(1)) \
	    || status=1; \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat-$(1) FLAT_VIEWS=routed \
	    FLAT_PART_NETLIST=$(call revision_flow,$(1))/jcpr_part/final.v FLAT_TOP_NETLIST=$(call revision_top_netlist,$(1)) \
	    FLAT_SDC=$(call revision_sdc,$(1)) PART_RUN=$(call revision_part_config,$(1)).full \
	    TOP_RUN=$(call revision_top_config,$(1)).full || status=1; \
	fi; \
	$(MAKE) --no-print-directory check-targets-$(1) || status=1; \
	exit $$status
endef

checks-base:
	$(call revision_checks,base)

checks-pilot:
	$(call revision_checks,pilot)

checks-g1125:
	$(call revision_checks,g1125)

checks-g1125-pilot:
	$(call revision_checks,g1125-pilot)

# Targets that sign-off does not measure, on each shipping revision
# The bench of the revision's sources runs at the period they state. The
# partition is measured at its own placement, where it has one, and at its
# final layout; the rest is read from the top's layout, both final netlists,
# the revision's flat timing and its sign-off runs.
# $(call revision_targets,NAME)
define revision_targets
	@mkdir -p $(CHECK_DIR)/targets-$(1); \
	sed 's#^#$(call revision_sources,$(1))/#' $(call revision_sources,$(1))/tb/jcpr_tb.f > $(CHECK_DIR)/targets-$(1)/jcpr_tb.f \
	  || echo "FAIL targets_$(1): no testbench file list in $(call revision_sources,$(1))/tb"
	$(call simulate_figures,$(CHECK_DIR)/targets-$(1)/feedback.log,$(CHECK_DIR)/targets-$(1)/jcpr_tb.f,$(call revision_period,$(1)))
	@status=0; flow=$(call revision_flow,$(1)); placement=$(call revision_placement,$(1)); \
	for layout in $$placement $$flow/jcpr_part/final.def; do \
	  log=$(CHECK_DIR)/targets-$(1)/jcpr_part_$$(basename $$layout .def).log; \
	  REVISION=$(1) LEVEL=jcpr_part LAYOUT=$$layout PLACEMENT=$$placement \
	    openroad -threads 4 -no_splash -exit scripts/check_targets.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|targets)" $$log || { tail -5 $$log; status=1; }; \
	done; \
	log=$(CHECK_DIR)/targets-$(1)/jcpr.log; \
	REVISION=$(1) LEVEL=jcpr LAYOUT=$$flow/jcpr/final.def PART_LEF=$$flow/jcpr_part/views/jcpr_part.lef \
	  PART_NETLIST=$$flow/jcpr_part/final.v TOP_NETLIST=$(call revision_top_netlist,$(1)) \
	  PART_CONFIG=signoff/$(call revision_part_config,$(1)).toml TOP_CONFIG=signoff/$(call revision_top_config,$(1)).toml \
	  PART_RUN=$(SIGNOFF_RUN_DIR)/$(call revision_part_config,$(1)).full TOP_RUN=$(SIGNOFF_RUN_DIR)/$(call revision_top_config,$(1)).full \
	  FLAT_DIR=$(CHECK_DIR)/flat-$(1) FIGURE_LOG=$(CHECK_DIR)/targets-$(1)/feedback.log PERIOD_NS=$(call revision_period,$(1)) \
	  openroad -threads 4 -no_splash -exit scripts/check_targets.tcl > $$log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|targets)" $$log || { tail -5 $$log; status=1; }; \
	exit $$status
endef

check-targets:
	@status=0; \
	for revision in $(SHIPPING_REVISIONS); do $(MAKE) --no-print-directory check-targets-$$revision || status=1; done; \
	exit $$status

check-targets-base:
	$(call revision_targets,base)

check-targets-pilot:
	$(call revision_targets,pilot)

check-targets-g1125:
	$(call revision_targets,g1125)

check-targets-g1125-pilot:
	$(call revision_targets,g1125-pilot)

# Spare cells of both grades' base partitions, placed and final
# Every spare of the pool must stand in its cluster beside the slip-check
# registers, of its own type, with its inputs tied and its outputs open, and
# every spare flop must sit in a chain on the ungated clock.
.PHONY: check-spares
SPARE_POOL_FLOW_DIRS ?= $(CHECK_FLOW_DIR) $(GRADE_FLOW_DIR)
SPARE_CHECK_DIR ?= $(CHECK_DIR)/spare_pool

check-spares: scripts/check_spares.tcl flow/jcpr_part/setup.tcl
	@mkdir -p $(SPARE_CHECK_DIR); status=0; \
	for flow in $(SPARE_POOL_FLOW_DIRS); do for stage in place final; do \
	  log=$(SPARE_CHECK_DIR)/$$(basename $$flow)_$$stage.log; \
	  LAYOUT=$$flow/jcpr_part/$$stage.def \
	    openroad -threads 4 -no_splash -exit scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|spares)" $$log || { tail -5 $$log; status=1; }; \
	done; done; \
	exit $$status

# Supply grid of each ECO stage against its start
# Every ECO top is a copy of its start's top DEF, so the top comparisons hold
# by construction. They still run, to catch a top that was rebuilt another way.
# Each pilot is a metal-only ECO, so its partition is also held to the base's
# pins and wiring on every net that the ECO's net list does not name, clock
# nets included.
.PHONY: check-supply-grid check-supply-grid-negative check-eco-nets-negative

SUPPLY_DIR := $(CHECK_DIR)/supply
SUPPLY_PART_LEFS = $(PART_MACRO_LEFS)
supply_top_lefs = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(1)/jcpr_part/views/jcpr_part.lef

# $(call compare_supply,LEVEL,BASE_LAYOUT,BASE_LEFS,PILOT_LAYOUT,PILOT_LEFS,LOG[,ECO_NETS])
define compare_supply
LEVEL=$(1) BASE_LAYOUT=$(2) BASE_LEFS="$(3)" PILOT_LAYOUT=$(4) PILOT_LEFS="$(5)" ECO_NETS=$(7) \
  openroad -python -threads 4 -no_splash -exit scripts/compare_supply.py > $(6) 2>&1
endef

# One stage a row: name, start's flow folder, the ECO's flow folder, log
# folder, the ECO's net list for the partition (- for none)
check-supply-grid: scripts/compare_supply.py
	@status=0; \
	for stage in "pilot $(CHECK_FLOW_DIR) $(ECO_FLOW_DIR) $(SUPPLY_DIR)-pilot $(ECO_FLOW_DIR)/jcpr_part/reports/eco_nets.txt" \
	             "g1125-pilot $(GRADE_FLOW_DIR) $(GRADE_PILOT_FLOW_DIR) $(SUPPLY_DIR)-g1125-pilot $(GRADE_PILOT_FLOW_DIR)/jcpr_part/reports/eco_nets.txt"; do \
	  set -- $$stage; mkdir -p $$4; \
	  echo "supply grid: $$1 ECO, $$3 against $$2"; \
	  for level in jcpr_part jcpr; do \
	    if [ $$level = jcpr ]; then start_lefs="$(call supply_top_lefs,$$2)"; eco_lefs="$(call supply_top_lefs,$$3)"; \
	    else start_lefs="$(SUPPLY_PART_LEFS)"; eco_lefs="$(SUPPLY_PART_LEFS)"; fi; \
	    eco_nets=; if [ $$level = jcpr_part ] && [ "$$5" != - ]; then eco_nets=$$5; fi; \
	    log=$$4/$$1_$$level.log; \
	    $(call compare_supply,$$level,$$2/$$level/final.def,$$start_lefs,$$3/$$level/final.def,$$eco_lefs,$$log,$$eco_nets) \
	      || status=1; \
	    grep -E "^(PASS|FAIL|  only|  net|  listed)" $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The comparison must fail on the base partition with one VDD strap moved
# This passes only on a FAIL line with exactly the moved strap's two shapes, so
# that a crash or an unread layout does not count as a found difference.
check-supply-grid-negative: scripts/compare_supply.py scripts/shift_supply_strap.py
	@mkdir -p $(SUPPLY_DIR)
	python3 scripts/shift_supply_strap.py $(CHECK_FLOW_DIR)/jcpr_part/final.def $(SUPPLY_DIR)/jcpr_part_shifted.def VDD 0.5
	@log=$(SUPPLY_DIR)/jcpr_part_shifted.log; \
	$(call compare_supply,jcpr_part_shifted,$(CHECK_FLOW_DIR)/jcpr_part/final.def,$(SUPPLY_PART_LEFS),$(SUPPLY_DIR)/jcpr_part_shifted.def,$(SUPPLY_PART_LEFS),$$log); \
	status=$$?; grep -E "^(PASS|FAIL|  only)" $$log || tail -5 $$log; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL supply_grid jcpr_part_shifted: .*, 2 differences \(1 only in base, 1 only in pilot\)" $$log; then \
	  echo "PASS supply_grid_negative: the moved strap was found"; \
	else \
	  echo "FAIL supply_grid_negative: the comparison did not report the moved strap alone (exit $$status)"; exit 1; \
	fi

# The held net comparison must fail on the grade's base partition with one
# clock wire moved
# A copy of the base gets one segment of a clock leaf net moved by 0.1 um and
# one segment of a signal net moved, which the ECO's net list names and so
# must hide. This passes only when the supply grid matches and the single
# FAIL line names the clock net alone with its two shapes, so that a crash,
# an unread layout or an ignored net list does not count.
HELD_NETS_DIR = $(CHECK_DIR)/held_nets
HELD_NETS_BASE = $(GRADE_FLOW_DIR)/jcpr_part/final.def

check-eco-nets-negative: scripts/compare_supply.py scripts/shift_net_wire.py
	@mkdir -p $(HELD_NETS_DIR); directory=$(HELD_NETS_DIR); \
	rm -f $$directory/eco_nets.txt $$directory/*.def; \
	python3 scripts/shift_net_wire.py $(HELD_NETS_BASE) $$directory/clock_moved.def clknet_leaf_ 0.1 \
	  > $$directory/clock_shift.log 2>&1 && \
	python3 scripts/shift_net_wire.py $$directory/clock_moved.def $$directory/jcpr_part_moved.def _0 0.1 \
	  > $$directory/eco_shift.log 2>&1; \
	status=$$?; cat $$directory/clock_shift.log $$directory/eco_shift.log 2>/dev/null; \
	[ $$status -eq 0 ] || { echo "FAIL eco_nets_negative: the wires were not moved"; exit 1; }; \
	clock_net=$$(sed -n 's/^shift wire: \([^ ]*\) on .*/\1/p' $$directory/clock_shift.log); \
	sed -n 's/^shift wire: \([^ ]*\) on .*/\1/p' $$directory/eco_shift.log > $$directory/eco_nets.txt; \
	log=$$directory/jcpr_part_moved.log; \
	$(call compare_supply,jcpr_part_moved,$(HELD_NETS_BASE),$(SUPPLY_PART_LEFS),$$directory/jcpr_part_moved.def,$(SUPPLY_PART_LEFS),$$log,$$directory/eco_nets.txt); \
	status=$$?; grep -E "^(PASS|FAIL|  only|  net|  listed)" $$log || tail -5 $$log; \
	found=$$(grep "^FAIL held_nets jcpr_part_moved: " $$log); \
	if [ $$status -ne 0 ] && [ -n "$$clock_net" ] && grep -q "^PASS supply_grid jcpr_part_moved: " $$log \
	   && [ $$(grep -c "^FAIL" $$log) -eq 1 ] && [ "$${found##*: }" = "$$clock_net" ] \
	   && echo "$$found" | grep -qF ", 1 with differences (2 shapes, 0 pins): "; then \
	  echo "PASS eco_nets_negative: the moved wire of $$clock_net was found, and the listed net's was not reported"; \
	else \
	  echo "FAIL eco_nets_negative: the comparison did not report the moved clock wire alone (exit $$status)"; exit 1; \
	fi

# The comparison must fail on an opened net's patch moved off its base metal
# An opened net keeps only metal that it had in the base, so one of its
# patches moved by 0.1 um must be reported, on that net alone.
.PHONY: check-opened-nets-negative
check-opened-nets-negative: scripts/compare_supply.py scripts/shift_open_patch.py
	@mkdir -p $(HELD_NETS_DIR); directory=$(HELD_NETS_DIR); \
	rm -f $$directory/opened_*; \
	python3 scripts/shift_open_patch.py $(ECO_FLOW_DIR)/jcpr_part/final.def $$directory/opened_moved.def \
	  $(ECO_FLOW_DIR)/jcpr_part/reports/eco_changes.txt 0.1 > $$directory/opened_shift.log 2>&1; \
	status=$$?; cat $$directory/opened_shift.log; \
	[ $$status -eq 0 ] || { echo "FAIL opened_nets_negative: no patch was moved"; exit 1; }; \
	net=$$(sed -n 's/^shift patch: \([^ ]*\) by .*/\1/p' $$directory/opened_shift.log); \
	log=$$directory/opened_moved.log; \
	$(call compare_supply,jcpr_part,$(CHECK_FLOW_DIR)/jcpr_part/final.def,$(SUPPLY_PART_LEFS),$$directory/opened_moved.def,$(SUPPLY_PART_LEFS),$$log,$(ECO_FLOW_DIR)/jcpr_part/reports/eco_nets.txt); \
	status=$$?; grep -E "^(PASS|FAIL|  net)" $$log || tail -5 $$log; \
	if [ $$status -ne 0 ] && [ -n "$$net" ] && [ $$(grep -c "^FAIL" $$log) -eq 1 ] \
	   && grep -qF "FAIL held_nets jcpr_part: net $$net, recorded as opened, has 0 pins and 1 shapes" $$log; then \
	  echo "PASS opened_nets_negative: the moved patch of $$net was found"; \
	else \
	  echo "FAIL opened_nets_negative: the comparison did not report the moved patch alone (exit $$status)"; exit 1; \
	fi

# Spares that each pilot ECO takes
# Sign-off has no figure for spares used, so it is measured here. The ECO's
# record names the spares that it used, and the two final DEFs must hold the
# same cells in the same places, fill included.
.PHONY: check-spares-used check-spares-used-negative

SPARES_DIR = $(CHECK_DIR)/spares
SPARE_LIMIT := 150

# $(call spares_used,BASE_LAYOUT,PILOT_LAYOUT,SPARES,CHANGES,LOG)
define spares_used
python3 scripts/spares_used.py --limit $(SPARE_LIMIT) $(1) $(2) $(3) $(4) > $(5) 2>&1
endef

# One ECO a row: name, base flow folder, the ECO's flow folder
check-spares-used: scripts/spares_used.py
	@mkdir -p $(SPARES_DIR); status=0; \
	for stage in "pilot $(CHECK_FLOW_DIR) $(ECO_FLOW_DIR)" "g1125-pilot $(GRADE_FLOW_DIR) $(GRADE_PILOT_FLOW_DIR)"; do \
	  set -- $$stage; log=$(SPARES_DIR)/$$1.log; reports=$$3/jcpr_part/reports; \
	  $(call spares_used,$$2/jcpr_part/final.def,$$3/jcpr_part/final.def,$$reports/eco_spares.txt,$$reports/eco_changes.txt,$$log) \
	    || status=1; \
	  cat $$log; \
	done; \
	exit $$status

# The spares check must fail on the base against itself with a record of one
# spare too many, and again with a record that names a cell outside the pool
check-spares-used-negative: scripts/spares_used.py
	@mkdir -p $(SPARES_DIR); directory=$(SPARES_DIR); base=$(GRADE_FLOW_DIR)/jcpr_part/final.def; status=0; \
	printf 'cells_added 0\ncells_removed 0\n' > $$directory/changes.txt; \
	seq 0 $(SPARE_LIMIT) | sed 's/^/spare_c0_NAND2x1_/' > $$directory/too_many.txt; \
	cell=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\) .*/\1/p' $$base | grep -v -m1 '^spare_'); \
	echo "$$cell" > $$directory/not_spare.txt; \
	for case in "too_many:$$(($(SPARE_LIMIT) + 1)) spares used, more than $(SPARE_LIMIT)" \
	            "not_spare:1 used cells are not spares: $$cell"; do \
	  name=$${case%%:*}; expected="FAIL spares_used: $${case#*:}"; log=$$directory/$$name.log; \
	  $(call spares_used,$$base,$$base,$$directory/$$name.txt,$$directory/changes.txt,$$log); \
	  result=$$?; grep -E "^(PASS|FAIL)" $$log || tail -5 $$log; \
	  if [ $$result -ne 0 ] && [ -n "$$cell" ] && grep -qxF "$$expected" $$log; then \
	    echo "PASS spares_used_negative: $$name was found"; \
	  else \
	    echo "FAIL spares_used_negative: $$name was not reported (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Feed points of the tops' sign-off configurations against their floorplan's bumps
# The grade's tops are held to the grade's own floorplan. The floorplans are
# read as they are and never made here, since a stale one would otherwise be
# rebuilt under the layouts that were signed off.
.PHONY: check-power-sources
check-power-sources: scripts/power_sources.py
	@status=0; \
	python3 scripts/power_sources.py $(CHECK_FLOW_DIR)/jcpr/floorplan.log \
	  --check signoff/jcpr.toml signoff/jcpr_pilot.toml || status=1; \
	python3 scripts/power_sources.py $(GRADE_FLOW_DIR)/jcpr/floorplan.log \
	  --check signoff/jcpr_g1125.toml signoff/jcpr_g1125_pilot.toml || status=1; \
	exit $$status
