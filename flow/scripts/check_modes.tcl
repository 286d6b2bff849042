# ============================================================================
# check_modes.tcl : each mode's constraints on the placed design
# ============================================================================

source flow/scripts/load.tcl

# The signed-off SDC of one mode, as sign-off reads it: no name may match
# nothing and every endpoint must be constrained.
read_db $build/$::env(CHECK_STAGE).odb
read_checked_sdc [expr {$::env(MODE) eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
check_constraints
puts "$::env(MODE) constraints are clean on $::env(CHECK_STAGE)"
