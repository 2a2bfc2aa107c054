# Project checks beyond sign-off

CHECK_DIR := build/checks
CHECK_FLOW_DIR := build/flow
SIGNOFF_RUN_DIR := build/signoff-runs
RESET_X_RTL ?= rtl
RESET_X_DIR ?= $(CHECK_DIR)/reset_x

.PHONY: check-reset-x check-scan check-flat-timing check-targets checks checks-base checks-follow checks-pilot

# The shipping revisions of release 1.1 are the follow and pilot ECOs. The
# 1.0 base is their start and keeps its own checks.
checks: checks-base checks-follow checks-pilot check-targets check-supply-grid check-power-sources

checks-base: check-reset-x check-scan check-flat-timing

# No control output unknown after reset
check-reset-x:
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
FLAT_TOP_NETLIST := $(if $(FLAT_ROUTED),$(CHECK_FLOW_DIR)/jcpr/final.v,$(PLACED_DIR)/jcpr.v)
FLAT_PART_NETLIST := $(if $(FLAT_ROUTED),$(CHECK_FLOW_DIR)/jcpr_part/final.v,$(PLACED_DIR)/jcpr_part.v)
FLAT_SDC ?= constraints/jcpr.func.sdc

# A first session finds the clock reference among the top's own registers and
# writes a copy of the constraints with it, which the second session reads.
check-flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) kit_corner=SS ;; *) kit_corner=FF ;; esac; \
	  if [ -n "$(FLAT_ROUTED)" ]; then \
	    views=routed; \
	    top_spef=$(SIGNOFF_RUN_DIR)/$(TOP_RUN)/parasitics/$$kit_corner.spef; \
	    part_spef=$(SIGNOFF_RUN_DIR)/$(PART_RUN)/parasitics/$$kit_corner.spef; \
	  else \
	    views=placed; \
	    top_spef=$(PLACED_DIR)/jcpr.spef; \
	    part_spef=$(PLACED_DIR)/jcpr_part.spef; \
	    echo "flat timing: no final netlist at both levels, so the placed ones run with estimated parasitics and ideal clocks"; \
	  fi; \
	  if [ ! -f $$top_spef ] || [ ! -f $$part_spef ]; then \
	    echo "FAIL flat_timing_$$corner: no parasitics in $$top_spef and $$part_spef"; status=1; continue; \
	  fi; \
	  design="CORNER=$$corner VIEWS=$$views TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	    TOP_SPEF=$$top_spef PART_SPEF=$$part_spef REPORT_DIR=$(FLAT_DIR)"; \
	  reference_sdc=$(FLAT_DIR)/constraints_$$corner.sdc; rm -f $$reference_sdc; \
	  echo "flat timing: $$corner corner, clock reference session"; \
	  env $$design STEP=reference SDC=$(FLAT_SDC) REFERENCE_SDC=$$reference_sdc \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.reference.log 2>&1; \
	  grep -E "^(FAIL|flat timing: .*(reference|clock tree))" $(FLAT_DIR)/$$corner.reference.log; \
	  if [ ! -s $$reference_sdc ]; then \
	    tail -5 $(FLAT_DIR)/$$corner.reference.log; \
	    echo "FAIL flat_timing_$$corner: no clock reference in $$reference_sdc"; status=1; continue; \
	  fi; \
	  echo "flat timing: $$corner corner, timing session"; \
	  env $$design STEP=timing SDC=$$reference_sdc \
	    sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|flat timing)" $(FLAT_DIR)/$$corner.log || { tail -5 $(FLAT_DIR)/$$corner.log; status=1; }; \
	done; \
	exit $$status

# Targets that sign-off does not measure
TARGET_DIR := $(CHECK_DIR)/targets
FIGURE_FILES ?= tb/jcpr_tb.f

check-targets: $(call latest_netlist,jcpr) $(call latest_netlist,jcpr_part)
	$(call simulate_figures,$(TARGET_DIR)/feedback.log,$(FIGURE_FILES))
	@status=0; \
	for level in jcpr_part jcpr; do \
	  LEVEL=$$level FLOW_DIR=$(CHECK_FLOW_DIR) SIGNOFF_DIR=$(SIGNOFF_RUN_DIR) PLACED_DIR=$(PLACED_DIR) PART_RUN=$(PART_RUN) TOP_RUN=$(TOP_RUN) \
	    FIGURE_LOG=$(TARGET_DIR)/feedback.log FLAT_DIR=$(FLAT_DIR) openroad -no_splash -exit scripts/check_targets.tcl \
	    > $(TARGET_DIR)/$$level.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|targets)" $(TARGET_DIR)/$$level.log || { tail -5 $(TARGET_DIR)/$$level.log; status=1; }; \
	done; \
	exit $$status

# Each 1.1 revision: reset X on its RTL, scan shift and flat timing on its netlists
# Its top is the 1.0 top around the revision's partition, so the top's netlist
# is the base's and its parasitics are those of the revision top's sign-off run.
# $(call revision_checks,NAME,SOURCE_DIR,FLOW_DIR)
define revision_checks
	@test -d $(2)/rtl || { echo "FAIL checks_$(1): no $(1) RTL in $(2)/rtl"; exit 1; }
	@test -f $(3)/jcpr_part/final.v || { echo "FAIL checks_$(1): no $(1) netlist in $(3)/jcpr_part"; exit 1; }
	@echo "$(1) revision: reset X, scan shift, flat timing"; status=0; \
	$(MAKE) --no-print-directory check-reset-x RESET_X_RTL=$(2)/rtl RESET_X_DIR=$(CHECK_DIR)/reset_x-$(1) || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DIR=$(CHECK_DIR)/scan-$(1) \
	  SCAN_PART_NETLIST=$(3)/jcpr_part/final.v SCAN_TOP_NETLIST=$(CHECK_FLOW_DIR)/jcpr/final.v || status=1; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat-$(1) \
	  FLAT_PART_NETLIST=$(3)/jcpr_part/final.v PART_RUN=jcpr_part_$(1).full TOP_RUN=jcpr_$(1).full || status=1; \
	exit $$status
endef

checks-follow:
	$(call revision_checks,follow,$(FOLLOW_SRC),$(FOLLOW_FLOW_DIR))

checks-pilot:
	$(call revision_checks,pilot,$(ECO_SRC),$(ECO_FLOW_DIR))

# Supply grid of each ECO stage against its start
# Both 1.1 tops are copies of the 1.0 top's DEF, so the top comparisons hold
# by construction. They still run, to catch a top that was rebuilt another way.
.PHONY: check-supply-grid check-supply-grid-negative

SUPPLY_DIR := $(CHECK_DIR)/supply
SUPPLY_PART_LEFS = $(PART_MACRO_LEFS)
supply_top_lefs = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(1)/jcpr_part/views/jcpr_part.lef

# $(call compare_supply,LEVEL,BASE_LAYOUT,BASE_LEFS,PILOT_LAYOUT,PILOT_LEFS,LOG)
define compare_supply
LEVEL=$(1) BASE_LAYOUT=$(2) BASE_LEFS="$(3)" PILOT_LAYOUT=$(4) PILOT_LEFS="$(5)" \
  openroad -python -threads 4 -no_splash -exit scripts/compare_supply.py > $(6) 2>&1
endef

check-supply-grid: scripts/compare_supply.py
	@mkdir -p $(SUPPLY_DIR); status=0; \
	for stage in "follow $(CHECK_FLOW_DIR) $(FOLLOW_FLOW_DIR)" "pilot $(FOLLOW_FLOW_DIR) $(ECO_FLOW_DIR)"; do \
	  set -- $$stage; \
	  echo "supply grid: $$1 ECO, $$3 against $$2"; \
	  for level in jcpr_part jcpr; do \
	    if [ $$level = jcpr ]; then start_lefs="$(call supply_top_lefs,$(CHECK_FLOW_DIR))"; eco_lefs="$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $$3/jcpr_part/views/jcpr_part.lef"; \
	    else start_lefs="$(SUPPLY_PART_LEFS)"; eco_lefs="$(SUPPLY_PART_LEFS)"; fi; \
	    if [ $$level = jcpr ]; then start_def=$(CHECK_FLOW_DIR)/jcpr/final.def; else start_def=$$2/jcpr_part/final.def; fi; \
	    log=$(SUPPLY_DIR)/$$1_$$level.log; \
	    $(call compare_supply,$$level,$$start_def,$$start_lefs,$$3/$$level/final.def,$$eco_lefs,$$log) \
	      || status=1; \
	    grep -E "^(PASS|FAIL|  only)" $$log || { tail -5 $$log; status=1; }; \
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

# Feed points of the top's sign-off configurations against the floorplan's bumps
.PHONY: check-power-sources
check-power-sources: $(CHECK_FLOW_DIR)/jcpr/floorplan.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(CHECK_FLOW_DIR)/jcpr/floorplan.log --check signoff/jcpr.toml signoff/jcpr_follow.toml signoff/jcpr_pilot.toml
