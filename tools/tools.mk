# Tool command lines

THREADS := 8

# Synthesis: $(call synthesize,TOP,SDC,OUT_DIR,BLACKBOXES,FILES)
# Names that match nothing only warn in synthesis (SDC-002 and the like), so the log is searched for them.
define synthesize
	mkdir -p $(3)
	gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	! grep -E "SDC-0|matches nothing|not found" $(3)/synth.log
	grep -E "FLOW-040|SLVT share" $(3)/synth.log
endef

# Layout stage: $(call layout,LEVEL,STAGE,STAGE_DIR,NETLIST,PARTITION_VIEWS)
# The router's timer warns of unmatched names (STA-0xxx ... not found) and goes on, so the log is searched for them.
define layout
	mkdir -p $(3)
	DESIGN=$(1) STAGE_DIR=$(3) NETLIST=$(4) PARTITION_VIEWS=$(5) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(2).log flow/lib/$(2).tcl > /dev/null \
	  || { tail -20 $(3)/$(2).log; exit 1; }
	! grep -E "not found|STA-0366|STA-0365" $(3)/$(2).log
endef

# Pictures and checks run in OpenROAD, since the router draws none.
# $(call picture,LEVEL,STAGE_DIR,PARTITION_VIEWS)
define picture
	DESIGN=$(1) STAGE_DIR=$(2) NETLIST= PARTITION_VIEWS=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(2)/picture.log 2>&1 \
	  || { tail -20 $(2)/picture.log; exit 1; }
endef

# $(call check_floorplan,LEVEL,LAYOUT,PARTITION_LEF)
define check_floorplan
	LEVEL=$(1) LAYOUT=$(2) PARTITION_LEF=$(3) PRE_STITCH=$(PRE_STITCH) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|NOTE)|floorplan check"; \
	  exit $${PIPESTATUS[0]}
endef
