#!/usr/bin/env python3
# ============================================================================
# model_pair.py : the max and min timing models of one corner
# ============================================================================
"""Writes a corner's pair of timing models from the model that
write_timing_model gave without the SDC's derates.

    model_pair.py PLAIN_LIB MODEL_ARCS BLOCK_ARCS MAX_LIB MIN_LIB

MODEL_ARCS holds the plain model's port arcs and BLOCK_ARCS the block's own,
as scripts/view_arcs.tcl writes them (port, arc, edge, ns with the derates,
ns without). The max model is for setup and late arrivals, the min model for
hold and early arrivals; a top level reads them with read_liberty -max and
-min and derates neither again. Where the plain model is optimistic against
the block's derated timing, the arc's table is moved by the difference:

    max model  setup_rising constraint   up to the block's setup
               rising_edge cell_rise/fall up to the block's late arrival
               max_clock_tree_path       up to the latest late clock pin
    min model  hold_rising constraint    up to the block's hold
               rising_edge cell_rise/fall down to the block's early arrival
               min_clock_tree_path       down to the earliest early clock pin

Each arc of a transition moves on its own, and every value of its table by
the same amount; slew tables do not move. The other arcs of each model stay
as in the plain model. An arc that the block has and the model lacks, or
the reverse, on a compared port stops the script, as does any arc kind
that it does not know there.
"""
import math
import re
import sys

# One step of the written values, so that a moved table is never short of
# the block's figure by rounding.
STEP = 1e-5

# (timing_type, table) -> (arc, model side, edge)
TABLES = {
    ("setup_rising", "rise_constraint"): ("setup", "max", "rise"),
    ("setup_rising", "fall_constraint"): ("setup", "max", "fall"),
    ("hold_rising", "rise_constraint"): ("hold", "min", "rise"),
    ("hold_rising", "fall_constraint"): ("hold", "min", "fall"),
    ("rising_edge", "cell_rise"): (("late", "early"), None, "rise"),
    ("rising_edge", "cell_fall"): (("late", "early"), None, "fall"),
}
SLEWS = ("rise_transition", "fall_transition")


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            port, arc, edge, timed, plain = fields
            arcs[(port, arc, edge)] = float(timed)
    if not arcs:
        sys.exit(f"{path}: no arcs")
    return arcs


def shift(values_line, amount):
    """The values(...) text with every number moved by amount."""
    def move(match):
        return "%.5f" % (float(match.group(0)) + amount)
    head, _, rest = values_line.partition("(")
    return head + "(" + re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", move, rest)


def pads(model, block):
    """(port, arc, edge) -> signed amount to add in the model of its kind."""
    moves = {}
    for key, timed in block.items():
        port, arc, edge = key
        if key not in model and port != "clk":
            sys.exit(f"the model has no {arc} {edge} arc on {port}")
        if port == "clk":
            continue
        value = model[key]
        if arc in ("setup", "hold", "late"):
            error = timed - value            # model earlier: optimistic
            amount = math.ceil(error / STEP) * STEP + STEP if error > 0 else 0.0
        elif arc == "early":
            error = value - timed            # model later: optimistic
            amount = -(math.ceil(error / STEP) * STEP + STEP) if error > 0 else 0.0
        else:
            sys.exit(f"unknown arc {arc} on {port}")
        moves[key] = amount
    for key in model:
        if key not in block:
            sys.exit(f"the block has no {key[1]} {key[2]} figure on {key[0]}")
    return moves


def write(plain_lib, out_lib, side, moves, tree, compared):
    """One model of the pair: side is max or min."""
    text = open(plain_lib).read().split("\n")
    out = []
    pin = None
    timing_type = None
    table = None
    moved = set()
    for line in text:
        stripped = line.strip()
        match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            line = line.replace(match.group(1), f"{match.group(1)}_{side}")
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\s*\(", stripped)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_constraint",
                                       "fall_constraint") + SLEWS:
            table = match.group(1)
        if stripped.startswith("values(") and table not in SLEWS:
            amount = 0.0
            if pin == "clk":
                kind = (side, timing_type)
                if kind in tree:
                    amount = tree[kind]
                    moved.add(("clk", timing_type, table))
            elif pin is not None and pin.split("[")[0] in compared:
                entry = TABLES.get((timing_type, table))
                if entry is None:
                    sys.exit(f"{plain_lib}: arc {timing_type} {table} on {pin} is not known here")
                arc, model_side, edge = entry
                if isinstance(arc, tuple):
                    arc = arc[0] if side == "max" else arc[1]
                    model_side = side
                if model_side == side:
                    amount = moves[(pin, arc, edge)]
                    moved.add((pin, arc, edge))
            if amount:
                line = shift(line, amount)
        out.append(line)
    wanted = {key for key, amount in moves.items()
              if (key[1] in ("setup", "late") and side == "max")
              or (key[1] in ("hold", "early") and side == "min")}
    missing = wanted - moved
    if missing:
        sys.exit(f"{plain_lib}: no table for {sorted(missing)[:5]}")
    with open(out_lib, "w") as handle:
        handle.write("\n".join(out))


def tree_moves(plain_lib, block):
    """The clock tree values of each model, from the block's clock pins."""
    text = open(plain_lib).read()
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*" + kind + r";.*?cell_rise\(\w+\)\s*\{\s*values\(\"(-?[\d.]+)\"\)",
                          text, re.S)
        if match is None:
            sys.exit(f"{plain_lib}: no {kind} on clk")
        found[kind] = float(match.group(1))
    if ("clk", "tree_late", "rise") not in block or ("clk", "tree_early", "rise") not in block:
        sys.exit("the block's arcs give no clock tree figures")
    late = block[("clk", "tree_late", "rise")]
    early = block[("clk", "tree_early", "rise")]
    tree = {}
    error = late - found["max_clock_tree_path"]
    if error > 0:
        tree[("max", "max_clock_tree_path")] = math.ceil(error / STEP) * STEP + STEP
    error = found["min_clock_tree_path"] - early
    if error > 0:
        tree[("min", "min_clock_tree_path")] = -(math.ceil(error / STEP) * STEP + STEP)
    return tree, found, late, early


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    plain_lib, model_arcs, block_arcs, max_lib, min_lib = sys.argv[1:]
    model = read_arcs(model_arcs)
    block = read_arcs(block_arcs)
    moves = pads(model, block)
    compared = {port.split("[")[0] for port, _, _ in model}
    tree, found, late, early = tree_moves(plain_lib, block)
    write(plain_lib, max_lib, "max", moves, tree, compared)
    write(plain_lib, min_lib, "min", moves, tree, compared)
    for arc in ("setup", "late", "hold", "early"):
        amounts = [abs(amount) for key, amount in moves.items() if key[1] == arc]
        print(f"{arc:6s} {len(amounts):4d} arcs, {sum(1 for a in amounts if a):4d} moved, "
              f"largest move {max(amounts):.5f} ns")
    print(f"clock tree: model {found['min_clock_tree_path']:.5f} / {found['max_clock_tree_path']:.5f} ns, "
          f"block earliest early {early:.5f}, latest late {late:.5f} ns")
    print(f"wrote {max_lib} and {min_lib}")


if __name__ == "__main__":
    main()
