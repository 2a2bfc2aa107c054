# Project checks beyond sign-off

CHECK_DIR := build/checks
CHECK_FLOW_DIR := build/flow
SIGNOFF_RUN_DIR := build/signoff-runs
RESET_X_RTL ?= rtl

.PHONY: check-reset-x check-scan check-flat-timing check-targets checks

checks: check-reset-x check-scan check-flat-timing check-targets

# No control output unknown after reset
check-reset-x:
	$(call simulate_reset_x,$(CHECK_DIR)/reset_x,$(RESET_X_RTL)/jcpr_pkg.sv $(filter-out %/jcpr_pkg.sv,$(wildcard $(RESET_X_RTL)/*.sv)))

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
	  echo "flat timing: $$corner corner, one session"; \
	  CORNER=$$corner VIEWS=$$views TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	    TOP_SPEF=$$top_spef PART_SPEF=$$part_spef REPORT_DIR=$(FLAT_DIR) \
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
