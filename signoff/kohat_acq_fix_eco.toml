# ============================================================================
# kohat_acq_fix_eco.toml : sign-off configuration of the fixed I/O revision
# ============================================================================

include = "signoff/kohat_acq_common.toml"
design  = "build/fix/src/design.json"

# The flow's repair round reads this configuration's extraction of the
# first round's database (layout = build/fix/flow/eco/1_moved).
[vars]
layout = "build/fix/flow/eco/kohat_acq"

[files]
synth = "build/fix/flow/1_synth.v"
odb   = "$layout.odb"
gds   = "build/fix/flow/eco/kohat_acq.gds"

# ---------------------------------------------------------------- modes
# The functional constraints take the revision's budgets (ns) from these
# variables.

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/func_scan.sdc"]
vars = { sample_budget = "5.6", packet_in_budget = "6.25", packet_out_budget = "6.8" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------- port budgets of the revision

[[timing.port]]
name     = ["sample_data*", "sample_valid"]
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name     = ["pkt_in_data*", "pkt_in_valid"]
modes    = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name      = ["pkt_in_ready", "sample_ready"]
modes     = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = ["pkt_out_data*", "pkt_out_valid"]
modes     = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name     = "pkt_out_ready"
modes    = ["func"]
input_ns = [0.0, 6.8]

# ---------------------------------------------------------------- frozen base
# The revision starts from the routed kohat_acq_fix database. Its clock tree, logic
# and outline stay; the packet-out pins, their port buffers and registers
# move, and repair may add and resize cells.
[frozen]
start  = "build/fix/flow/final/kohat_acq.odb"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "the revision moves the packet-out pins and at most 40 port cells on the frozen kohat_acq_fix, with no clock cell changed"
