#!/usr/bin/env python3
# ============================================================================
# compare_arcs.py : one timing model of a pair against the block
# ============================================================================
"""Compares the port arcs of a max or min timing model with the block's own
timing for that model's check, at one corner and in one mode.

    compare_arcs.py SIDE CORNER MODE MODEL_LIB MODEL_ARCS BLOCK_ARCS TOLERANCE

SIDE is max (setup and late arrivals against the block's derated timing) or
min (hold and early arrivals). MODE is func or shift, the mode of the
block's SDC. MODEL_ARCS and BLOCK_ARCS are written by scripts/view_arcs.tcl
in that mode. The model's clock tree value on clk is read from
MODEL_LIB: max_clock_tree_path against the latest late register clock pin,
or min_clock_tree_path against the earliest early one. An arc is optimistic
when the model's setup, hold, late arrival or clock tree is earlier than the
block's, or its early arrival or earliest clock pin later; the check fails
when any is optimistic by more than TOLERANCE ns, or when an arc is missing
on either side. Prints a table of each bus's binding bit and one verdict
line.
"""
import re
import sys

ARCS = {"max": ("setup", "late"), "min": ("hold", "early")}
ORDER = ("sample_data", "sample_valid", "pkt_in_data", "pkt_in_valid", "pkt_out_ready",
         "scan_in", "rst_n", "pkt_out_data", "pkt_out_valid", "pkt_in_ready", "sample_ready",
         "scan_out")


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL arcs: {path}:{number}: unparsed line: {line.rstrip()}")
            arcs[tuple(fields[:3])] = float(fields[3])
    if not arcs:
        sys.exit(f"FAIL arcs: {path} holds no arcs")
    return arcs


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    side, corner, mode, model_lib, model_arcs, block_arcs, tolerance = sys.argv[1:]
    tolerance = float(tolerance)
    if side not in ARCS:
        sys.exit(f"FAIL arcs: unknown side {side}")
    if mode not in ("func", "shift"):
        sys.exit(f"FAIL arcs: unknown mode {mode}")
    model = read_arcs(model_arcs)
    block = read_arcs(block_arcs)
    name = f"arcs {corner} {side}" if mode == "func" else f"arcs {corner} {side} {mode}"

    bad = []
    count = 0
    worst = (None, -1e9)          # most optimistic difference
    widest = (None, 0.0)          # largest pessimistic difference
    binding = {}
    for key, timed in sorted(block.items()):
        port, arc, edge = key
        if port == "clk" or arc not in ARCS[side]:
            continue
        if key not in model:
            bad.append(f"the model has no {arc} {edge} arc on {port}")
            continue
        value = model[key]
        # optimism > 0 means the model is better than the block
        optimism = value - timed if arc == "early" else timed - value
        count += 1
        if optimism > worst[1]:
            worst = (f"{port} {arc} {edge}", optimism)
        if -optimism > widest[1]:
            widest = (f"{port} {arc} {edge}", -optimism)
        if optimism > tolerance + 1e-9:
            bad.append(f"{port} {arc} {edge}: model {value:.4f} ns, block {timed:.4f} ns")
        bus = re.sub(r"\[.*", "", port)
        group = (bus, arc)
        earlier = arc == "early"
        old = binding.get(group)
        if old is None:
            binding[group] = [value, timed]
        else:
            pick = min if earlier else max
            binding[group] = [pick(old[0], value), pick(old[1], timed)]
    for key in model:
        if key[1] in ARCS[side] and key not in block:
            bad.append(f"the block has no {key[1]} {key[2]} figure on {key[0]}")
    if count == 0:
        bad.append("no arc was compared")

    # clock tree value on clk
    kind = "max_clock_tree_path" if side == "max" else "min_clock_tree_path"
    figure = ("clk", "tree_late" if side == "max" else "tree_early", "rise")
    text = open(model_lib).read()
    match = re.search(r"timing_type\s*:\s*" + kind + r";.*?cell_rise\(\w+\)\s*\{\s*values\(\"(-?[\d.]+)\"\)",
                      text, re.S)
    tree = None
    if match is None:
        bad.append(f"the model has no {kind}")
    elif figure not in block:
        bad.append("the block's arcs give no clock tree figure")
    else:
        tree = float(match.group(1))
        timed = block[figure]
        optimism = tree - timed if side == "min" else timed - tree
        if optimism > tolerance + 1e-9:
            bad.append(f"clk {kind}: model {tree:.4f} ns, block {timed:.4f} ns")
        if optimism > worst[1]:
            worst = (f"clk {kind}", optimism)

    print(f"{'port':14s} {'arc':6s} {'model ns':>9s} {'block ns':>9s} {'optimism':>9s}")
    for bus in ORDER:
        for arc in ARCS[side]:
            if (bus, arc) in binding:
                value, timed = binding[(bus, arc)]
                optimism = value - timed if arc == "early" else timed - value
                print(f"{bus:14s} {arc:6s} {value:9.3f} {timed:9.3f} {optimism:+9.3f}")
    if tree is not None:
        timed = block[figure]
        optimism = tree - timed if side == "min" else timed - tree
        print(f"{'clk':14s} {'tree':6s} {tree:9.3f} {timed:9.3f} {optimism:+9.3f}")
    for line in bad[:20]:
        print(f"  {line}")
    verdict = "FAIL" if bad else "PASS"
    print(f"{verdict} {name}: {count} arcs and the clock tree, most optimistic "
          f"{max(worst[1], 0.0) * 1000:.1f} ps ({worst[0]}), most pessimistic "
          f"{widest[1] * 1000:.1f} ps ({widest[0]}), at most {tolerance * 1000:.0f} ps optimistic")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
