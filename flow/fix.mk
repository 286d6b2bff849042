# ============================================================================
# fix.mk : repair on the routed database, with the command's own extraction
# ============================================================================
# The repair stage (route_fix.tcl) and the final stage (finish.tcl) take
# their checkpoints from these variables; the I/O revision's rules in
# eco.mk set them for its own rounds.

export FIX_FROM      ?= 10_route
export FIX_TO        ?= 11_fix
export FIX_CLOCK_PIN ?= 1
export FINISH_FROM   ?= 12_fix
export FINISH_TO     ?= final/$(DESIGN)
export SDC_FUNC_SCAN  = flow/constraints/func_scan.sdc

SOURCES_route_fix += flow/fix.mk $(SDC_FUNC_SCAN)

# The clock report times a routed database with the command's extraction of
# it, from the last whole sign-off run of the base revision.
export CLOCK_SPEFS ?= build/signoff/$(DESIGN)/parasitics

# ---------------------------------------------------------------- sign-off parasitics
# The command names each SPEF after its corner's Liberty view.
export SLOW_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
export FAST_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(FAST_LIB)))

# signoff_parasitics,CONFIG,LAYOUT,OUT: the command's extraction of a layout
# (a database path without .odb) at both corners, in OUT/parasitics. The run
# stops at the parasitics check and says SIGNOFF PARTIAL.
define signoff_parasitics
	@mkdir -p $(BUILD)/logs
	-signoff run $(1) -D layout=$(2) --only parasitics --out $(3) > $(3).log 2>&1
	test -s $(3)/parasitics/$(SLOW_CORNER).spef -a -s $(3)/parasitics/$(FAST_CORNER).spef || { tail -20 $(3).log; false; }
endef

FIX_SIGNOFF := $(BUILD)/fix_signoff
export FIX_PARASITICS ?= $(FIX_SIGNOFF)/parasitics
FIX_SPEFS := $(FIX_SIGNOFF)/parasitics/$(SLOW_CORNER).spef $(FIX_SIGNOFF)/parasitics/$(FAST_CORNER).spef

$(FIX_SPEFS) &: $(BUILD)/10_route.odb
	$(call signoff_parasitics,signoff/kohat_acq.toml,$(BUILD)/10_route,$(FIX_SIGNOFF))

# The first round reads them.
$(BUILD)/11_fix.odb: $(FIX_SPEFS)

# ---------------------------------------------------------------- second round
# The first round's new nets were repaired without parasitics, and some of
# its repeaters came out too weak for the wires that they drive (run 010).
# A second round repairs them with the command's extraction of the first.
FIX2_SIGNOFF := $(BUILD)/fix2_signoff
FIX2_SPEFS := $(FIX2_SIGNOFF)/parasitics/$(SLOW_CORNER).spef $(FIX2_SIGNOFF)/parasitics/$(FAST_CORNER).spef

$(FIX2_SPEFS) &: $(BUILD)/11_fix.odb
	$(call signoff_parasitics,signoff/kohat_acq.toml,$(BUILD)/11_fix,$(FIX2_SIGNOFF))

$(BUILD)/12_fix.odb: $(BUILD)/11_fix.odb $(FIX2_SPEFS) $(call stamp,route_fix)
	FIX_FROM=11_fix FIX_TO=12_fix FIX_CLOCK_PIN=0 FIX_PARASITICS=$(FIX2_SIGNOFF)/parasitics \
	  $(OPENROAD) $(SCRIPTS)/route_fix.tcl > $(BUILD)/logs/route_fix2.log 2>&1 || { tail -20 $(BUILD)/logs/route_fix2.log; false; }

# The final database is the second round's, with fill.
$(FINAL).odb: $(BUILD)/12_fix.odb
