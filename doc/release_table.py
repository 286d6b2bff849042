#!/usr/bin/env python3
# ============================================================================
# release_table.py : before-and-after table of two release runs
# ============================================================================
"""Prints one reStructuredText table that sets the figures of one run's
build folder beside another's, for both revisions: power on the workload,
the clock tree's sinks, buffers and wire, register skew and mean insertion
at the three corners, register-to-pin distances, setup and hold slack, and
the cells that the revision touched.

    release_table.py BEFORE_BUILD AFTER_BUILD [BEFORE_LABEL AFTER_LABEL]

Each build folder is a run's ``build`` (with ``flow/`` and ``signoff/``).
The script reads the sign-off command's ``report.json`` of each revision,
the project's clock reports (``flow/reports/clock.rpt`` and
``clock_eco.rpt``), the revision's list of touched cells
(``flow/eco/kohat_acq.touched``) and two probe outputs per revision, kept
in ``flow/reports/``: ``probe_clock_tree_{base,eco}.txt`` from
``scripts/clock_tree_stats.py`` and ``probe_floorplan_{base,eco}.txt``
from ``scripts/check_floorplan.tcl`` on the final databases. The tables of
release 1.2 in ``runs/020-release-run.rst``, ``runs/021-release-run.rst``
and the README are made by this script. It stops on a missing file or a
line that it cannot parse.
"""
import json
import os
import re
import sys

from rst_table import print_table

CORNERS = (("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95"))


def fail(message):
    sys.exit(f"release_table: {message}")


def text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def grab(pattern, body, path):
    match = re.search(pattern, body, re.M)
    if not match:
        fail(f"{path}: no line matches {pattern!r}")
    return match.groups()


def clock_report(path):
    """Mean insertion and skew of the registers at each corner, and the
    number of macro clock pins."""
    body = text(path)
    parts = body.split("clock tree of ")[1:]
    if len(parts) != 3:
        fail(f"{path}: {len(parts)} corners, not 3")
    figures = {}
    for (name, _), part in zip(CORNERS, parts):
        if not part.split(",")[0].endswith(f"at the {name} corner"):
            fail(f"{path}: corner {name} out of order")
        _, _, mean, _, skew = grab(r"^registers\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", part, path)
        figures[name] = (float(mean), float(skew))
    (macros,) = grab(r"^macros\s+(\d+)\s", parts[0], path)
    return figures, int(macros)


def tree(path):
    body = text(path)
    sinks, registers, macros = grab(r"^sinks (\d+) \(registers (\d+), macro clock pins (\d+)\)$", body, path)
    buffers, loads = grab(r"^buffers (\d+),.*dummy loads (\d+)$", body, path)
    (wire,) = grab(r"^wire (\S+) um$", body, path)
    return int(sinks), int(macros), int(buffers), int(loads), float(wire)


def distances(path):
    body = text(path)
    line = grab(r"^(PASS|FAIL) port_register_distance\s+(.*)$", body, path)
    result = {}
    for bus in ("pkt_in", "pkt_out", "sample"):
        mean, worst = grab(bus + r" mean (\d+) worst ([\d.]+)", line[1], path)
        result[bus] = (int(mean), float(worst))
    return line[0], result


def touched(path):
    changes = {}
    for line in text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 2:
            fail(f"{path}: unparsed line: {line}")
        changes[fields[1]] = changes.get(fields[1], 0) + 1
        if any(re.search(r"__(s?df|s?edf)", f) for f in fields[2:]):
            changes["flops"] = changes.get("flops", 0) + 1
    return changes


def figures(build):
    result = {}
    for rev, name, rpt in (("base", "kohat_acq", "clock.rpt"), ("eco", "kohat_acq_eco", "clock_eco.rpt")):
        report = json.loads(text(os.path.join(build, "signoff", name, "report.json")))["figures"]
        for key in ("power_mw", "clock_power_mw", "setup_slack_ns", "hold_slack_ns"):
            if key not in report:
                fail(f"{build}: {name}'s report has no {key}")
        clocks, _ = clock_report(os.path.join(build, "flow", "reports", rpt))
        result[rev] = {
            "report": report,
            "clocks": clocks,
            "tree": tree(os.path.join(build, "flow", "reports", f"probe_clock_tree_{rev}.txt")),
            "distances": distances(os.path.join(build, "flow", "reports", f"probe_floorplan_{rev}.txt")),
        }
    result["touched"] = touched(os.path.join(build, "flow", "eco", "kohat_acq.touched"))
    return result


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    runs = [figures(build) for build in sys.argv[1:3]]
    rows = []
    for rev, title in (("base", "base"), ("eco", "revision")):
        def each(get, form):
            return [form(get(run[rev])) for run in runs]

        rows.append((f"{title}: power on the workload", *each(lambda r: r["report"]["power_mw"], "{:.2f} mW".format)))
        rows.append((f"{title}: clock power", *each(lambda r: r["report"]["clock_power_mw"], "{:.2f} mW".format)))
        rows.append((f"{title}: clock sinks (macro clock pins)", *each(lambda r: r["tree"], lambda t: f"{t[0]:,} ({t[1]})")))
        rows.append((f"{title}: tree buffers (dummy loads)", *each(lambda r: r["tree"], lambda t: f"{t[2]} ({t[3]})")))
        rows.append((f"{title}: tree wire", *each(lambda r: r["tree"][4], "{:,.0f} um".format)))
        for name, corner in CORNERS:
            rows.append((f"{title}: register skew, {corner}", *each(lambda r: r["clocks"][name][1], "{:.3f} ns".format)))
            rows.append((f"{title}: mean insertion, {corner}", *each(lambda r: r["clocks"][name][0], "{:.3f} ns".format)))
        for bus in ("pkt_in", "pkt_out", "sample"):
            rows.append((f"{title}: {bus} register to pin, mean / worst",
                         *each(lambda r: r["distances"][1][bus], lambda d: f"{d[0]} / {d[1]:.1f} um")))
        rows.append((f"{title}: port register distance check", *each(lambda r: r["distances"][0], str)))
        rows.append((f"{title}: setup slack, ss_100C_1v60", *each(lambda r: r["report"]["setup_slack_ns"], "{:+.3f} ns".format)))
        rows.append((f"{title}: hold slack, ff_n40C_1v95", *each(lambda r: r["report"]["hold_slack_ns"], "{:+.3f} ns".format)))
    rows.append(("revision: cells touched (bound 800)", *[
        f"{sum(v for k, v in run['touched'].items() if k != 'flops')} "
        f"({', '.join(f'{v} {k}' for k, v in sorted(run['touched'].items()) if k != 'flops')})"
        for run in runs]))
    rows.append(("revision: flops touched (bound 40)", *[str(run["touched"].get("flops", 0)) for run in runs]))
    print_table(["Figure", *labels], [list(row) for row in rows])


if __name__ == "__main__":
    main()
