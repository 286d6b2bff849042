# ============================================================================
# split.mk : third repair round, which also splits long nets
# ============================================================================
# Nets whose routed wire runs far longer than its estimate keep their slew
# misses through every round of route_fix.tcl (run 011). The third round,
# route_split.tcl, also splits them, on the command's extraction of the
# second round, and the final database is its result.

export FINISH_FROM := 13_fix

SOURCES_route_split := $(SCRIPTS)/route_split.tcl $(SCRIPTS)/route_fix.tcl $(COMMON) flow/config.mk \
                       flow/fix.mk flow/split.mk $(SDC_FUNC_SCAN)
FIX3_SIGNOFF := $(BUILD)/fix3_signoff
FIX3_SPEFS   := $(FIX3_SIGNOFF)/parasitics/$(SLOW_CORNER).spef $(FIX3_SIGNOFF)/parasitics/$(FAST_CORNER).spef

$(FIX3_SPEFS) &: $(BUILD)/12_fix.odb
	$(call signoff_parasitics,signoff/kohat_acq.toml,$(BUILD)/12_fix,$(FIX3_SIGNOFF))

$(BUILD)/13_fix.odb: $(BUILD)/12_fix.odb $(FIX3_SPEFS) $(call stamp,route_split)
	FIX_FROM=12_fix FIX_TO=13_fix FIX_CLOCK_PIN=0 FIX_PARASITICS=$(FIX3_SIGNOFF)/parasitics \
	  $(OPENROAD) $(SCRIPTS)/route_split.tcl > $(BUILD)/logs/route_split.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/route_split.log; false; }

$(FINAL).odb: $(BUILD)/13_fix.odb
