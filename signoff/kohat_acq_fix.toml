# ============================================================================
# kohat_acq_fix.toml : sign-off configuration of the refined span rule
# ============================================================================

include = "signoff/kohat_acq_common.toml"
design  = "build/fix/src/design.json"

[vars]
layout = "build/fix/flow/final/kohat_acq"

[files]
synth = "build/fix/flow/1_synth.v"
odb   = "$layout.odb"
gds   = "build/fix/flow/final/kohat_acq.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------- port budgets beyond the lock

# sample_ready is a ready output toward the same neighbour as pkt_in_ready,
# so it takes that budget.
[[timing.port]]
name      = "sample_ready"
modes     = ["func"]
output_ns = [0.0, 5.0]
