#!/usr/bin/env python3
# ============================================================================
# arc_table.py : reStructuredText table of a views folder's model comparison
# ============================================================================
"""Prints the comparison of the max and min timing models with the block's
own timing, as scripts/compare_arcs.py wrote it into CHECKS/arcs_CORNER_SIDE.txt
for the three corners, as one reStructuredText table: each bus's binding
bit and the clock tree, the model's and the block's figure at ss_100C_1v60,
and the model's optimism at each corner (negative: the model is the more
pessimistic).

    arc_table.py CHECKS_FOLDER

The tables of section 10.2 of the integration notes (doc/integration.rst) are made by this
script. It stops on a missing file, an unparsed line or a comparison that
did not pass.
"""
import os
import sys

from rst_table import print_table

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SIDES = ("max", "min")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"arc_table: {path} is missing")
    rows = {}
    verdict = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("port"):
        sys.exit(f"arc_table: {path} has no table header")
    for line in lines[1:]:
        if line.startswith(("PASS ", "FAIL ")):
            verdict = line
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"arc_table: {path}: unparsed line: {line}")
        rows[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]), float(fields[4]))
    if verdict is None or not verdict.startswith("PASS"):
        sys.exit(f"arc_table: {path} did not pass: {verdict}")
    return rows


def ps(value):
    """A difference in ps, with no sign on zero."""
    value = round(value * 1000)
    return f"{value:+d} ps" if value else "0 ps"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    tables = {(side, corner): read(os.path.join(folder, f"arcs_{corner}_{side}.txt"))
              for side in SIDES for corner in CORNERS}
    header = ("Model", "Port", "Arc", "Model ss", "Block ss", "Opt. ss", "Opt. tt", "Opt. ff")
    body = []
    for side in SIDES:
        keys = list(tables[(side, CORNERS[0])])
        for corner in CORNERS[1:]:
            if list(tables[(side, corner)]) != keys:
                sys.exit(f"arc_table: the {side} rows differ between corners")
        for port, arc in keys:
            model, block, _ = tables[(side, CORNERS[0])][(port, arc)]
            optimism = [tables[(side, corner)][(port, arc)][2] for corner in CORNERS]
            body.append((side, port, arc, f"{model:.3f} ns", f"{block:.3f} ns",
                         *(ps(value) for value in optimism)))
    print_table(list(header), body)


if __name__ == "__main__":
    main()
