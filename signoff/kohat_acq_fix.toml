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

# ---------------------------------------------------------------- frozen base
# The fix starts from the routed base database. Its ports, pins, outline,
# clock tree and placement stay; the splice adds the span rule's cells and
# registers in free rows of the peak engine's band, hangs the new
# registers on leaves of the peak engine's gated branch and removes the
# cells that its cuts leave without loads (listed in 1_spliced.touched).
[frozen]
start  = "build/flow/final/kohat_acq.odb"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["eco_*", "u_peak_engine.u_span_rule.*", "u_peak_engine.state[11]*",
          "u_peak_engine.arrival_words[18]*", "u_peak_engine.arrival_words[82]*",
          "u_peak_engine.arrival_words[146]*", "u_peak_engine.arrival_words[210]*",
          "u_peak_engine.odd_position[15]*"]
reason = "the span rule's new cells and registers (eco_* cells of the splice, the span_rule module, the peak engine's JUDGE state flop and the four upper repeat flags) are added, and the odd position's top bit, which the span compare at 258 no longer reads, is removed"

