# ============================================================================
# fix.mk : repair rounds on the routed database
# ============================================================================
# The repair stage (route_fix.tcl) and the final stage (finish.tcl) take
# their checkpoints from these variables; the I/O revision's rules in
# eco.mk set them for its own stage.

export FIX_FROM      ?= 10_route
export FIX_TO        ?= 11_fix
export FIX_CLOCK_PIN ?= 1
# Six rounds at most: with the edge strips closed, the rounds on run 014's
# tree started from 463, 209, 28 and 7 pins over their limits (the fourth
# at worst 1.08 ns of slew), with setup met from the third round on, so
# four rounds could end with misses that a fifth would take.
export FIX_ROUNDS    ?= 6
export FINISH_FROM   ?= 11_fix
export FINISH_TO     ?= final/$(DESIGN)
export SDC_FUNC_SCAN  = flow/constraints/func_scan.sdc

SOURCES_route_fix += $(SCRIPTS)/route_eco.tcl $(SCRIPTS)/extract.tcl flow/fix.mk $(SDC_FUNC_SCAN)

# Each SPEF is named after its corner's Liberty view, as the command names
# its own.
export SLOW_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
export FAST_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(FAST_LIB)))

# The clock report times a routed database with the command's extraction of
# it, from the last whole sign-off run of the base revision.
export CLOCK_SPEFS ?= build/signoff/$(DESIGN)/parasitics
