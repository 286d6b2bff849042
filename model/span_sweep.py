#!/usr/bin/env python3
# ============================================================================
# span_sweep.py : arrivals swept across a block boundary
# ============================================================================
"""Sweep of one arrival across the boundary between two blocks.

Each hypothesis of three scale sets gets one clean preamble, moved in
steps of 1/16 lag from 1.5 lags before to 2.5 lags after the boundary
(lag 256/s of the first block), and each step is read once clean and once
saturated. An arrival is lost when neither block reports it and double
when both do. The exit status is 0 only when the chosen rule loses no
arrival and every double carries the upper flag in the first block and the
lower flag in the second.
"""

import argparse
import math
import multiprocessing
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import kohat_model as km  # noqa: E402
import gen_cases as bench  # noqa: E402


# ---------------------------------------------------------------- sweep setup

def scale_set(anchor, h_anchor):
    """Twelve scales at the bench's steps, with hypothesis h_anchor at anchor."""
    return [bench.SCALES[h] - bench.SCALES[h_anchor] + anchor for h in range(km.HYPOTHESES)]


# The middle set holds 0x9D2F at hypothesis 6, where a saturated plateau
# can straddle the end of the span.
SETS = {
    "low": scale_set(km.SCALE_MIN_REFINED, 0),
    "middle": scale_set(0x9D2F, 6),
    "high": scale_set(km.SCALE_MAX, 11),
}
EDGE_SCALE = 0x9D2F
EDGE_LAGS = (208.0, 208.47)

BLOCK = 3
STEPS_PER_LAG = 16
FIRST_STEP = -24
LAST_STEP = 40
AMPLITUDE = 250.0
HEADROOM = 1

# Bars of the two readings, in plane units. With HEADROOM 1 a clean peak
# cell lies between about 8,800 and 32,767 and a side lobe below 4,600.
# Saturated, the neighbouring rows stay below about 36,000.
CLEAN_BAR = 6144
SATURATED_BAR = 49152
OVERDRIVE = 3
FLOOR = 64
MARGIN = km.SPAN_OFFSET - 128

QUICK_SETS = ("middle",)
QUICK_HYPOTHESES = (5, 6, 7)

READINGS = ("clean", "saturated")
RULES = ("grid", "refined")


# ---------------------------------------------------------------- one step

def rows_of(h):
    return [row for row in (h - 1, h, h + 1) if 0 <= row < km.HYPOTHESES]


def true_rows(samples, block, scales, h):
    """Lags and exponents of rows h - 1 to h + 1 of one block."""
    ring = km.ring_after(samples, 256 * (block + 1))
    rows = {}
    for row in rows_of(h):
        rows[row] = km.hypothesis(ring, bench.COEF, bench.REPLICA, scales[row], (block - 2) % 4)
    return rows


def plane_of(rows, plane_shift, floor):
    """Twelve rows: the computed ones, and a flat floor elsewhere."""
    plane = [[floor] * km.LAGS for _ in range(km.HYPOTHESES)]
    for row, (lags, exponent) in rows.items():
        plane[row] = km.magnitude(lags, exponent, plane_shift)
    return plane


def threshold_for(plane_sum, bar):
    """THRESHOLD that puts the test v * 786432 > THRESHOLD * S at bar."""
    return max(1, min(0xFFFF, bar * 786432 // max(plane_sum, 1)))


def matches(report, arrival, block):
    """A report is the planted arrival in this block.

    Its hypothesis is h or a neighbour, and its refined lag k + D/256 lies
    within one lag of the arrival's lag at that hypothesis's scale. A
    saturated report names the first cell of its plateau, so it may lie one
    lag further back.
    """
    h, k, _, saturated, delay = report[:5]
    if abs(h - arrival.h) > 1:
        return False
    lag = arrival.expected_lag(block, h)
    return lag - 1 - int(saturated) <= k + delay / 256 <= lag + 1


def left_edge(rows, h, plane_shift, near):
    """Lag where row h's power rises through saturation, before its peak."""
    lags, exponent = rows[h]
    power = [(i * i + q * q) << (2 * exponent) for i, q in lags]
    level = 65535 << plane_shift
    window = range(max(1, int(near) - 2), min(km.LAGS, int(near) + 3))
    first = max(window, key=lambda k: power[k])
    if power[first] < level:
        return None
    while first > 1 and power[first - 1] >= level:
        first -= 1
    below = math.sqrt(power[first - 1])
    above = math.sqrt(power[first])
    return first - 1 + (math.sqrt(level) - below) / (above - below)


def plateau(rows, h, plane_shift, near):
    """Saturated cells of row h near the arrival."""
    lags, exponent = rows[h]
    values = km.magnitude(lags, exponent, plane_shift)
    return sum(1 for k in range(max(0, int(near) - 2), min(km.LAGS, int(near) + 4)) if values[k] == 65535)


def reading(blocks, arrival, scales, plane_shift, bar, floor):
    """First matching report of each block under each rule, and the estimator's errors."""
    result = {"found": {rule: [] for rule in RULES}, "errors": [], "others": 0, "multiple": 0,
              "neighbour": 0}
    for block, rows in blocks.items():
        plane = plane_of(rows, plane_shift, floor)
        plane_sum = sum(sum(row) for row in plane)
        threshold = threshold_for(plane_sum, bar)
        for rule in RULES:
            reports = km.peak_search(plane, scales, threshold, plane_sum, rule=rule)
            found = [r for r in reports if matches(r, arrival, block)]
            result["others"] += len(reports) - len(found)
            result["multiple"] += len(found) > 1
            result["neighbour"] += sum(1 for r in found if r[0] != arrival.h)
            result["found"][rule].append(found[0][:5] if found else None)

        # estimator error on every candidate of row h at the arrival, in span or not
        lag = arrival.expected_lag(block, arrival.h)
        for h, k, v in km.candidates(plane, scales, threshold, plane_sum, span=False):
            delay, _, saturated = km.interpolate(plane, h, k)
            if h == arrival.h and not saturated and abs(k - lag) <= 1:
                result["errors"].append(k + delay / 256 - lag)
    return result


def planted(name, h, lag):
    """One clean arrival at hypothesis h, at `lag` in block BLOCK, and its samples."""
    scales = SETS[name]
    phase = 0.7 * h + list(SETS).index(name)
    arrival = bench.Arrival(BLOCK, h, lag, AMPLITUDE, phase, scales=scales)
    return arrival, bench.make_samples(256 * (BLOCK + 2), [arrival], 0.0, 1)


def plane_shift_of(task):
    """PLANE_SHIFT of one hypothesis, from an arrival on a lag at mid-block."""
    name, h = task
    _, samples = planted(name, h, 128.0)
    lags, exponent = true_rows(samples, BLOCK, SETS[name], h)[h]
    peak = max((i * i + q * q) << (2 * exponent) for i, q in lags)
    return bench.plane_shift_for(peak, HEADROOM)


def sweep_step(task):
    """Both readings of one arrival position."""
    name, h, step, shift = task
    scales = SETS[name]
    lag = 256 * 32768 / scales[h] + step / STEPS_PER_LAG
    arrival, samples = planted(name, h, lag)

    # Only rows h - 1 to h + 1 are computed, so every cell of row h has its
    # exact neighbours and its candidate test, interpolation and span test
    # are bit-exact. The other rows hold a flat floor, which is never a
    # candidate and brings the plane sum near a whole plane's, so that the
    # bar stays within THRESHOLD's 16 bits.
    blocks = {block: true_rows(samples, block, scales, h) for block in (BLOCK, BLOCK + 1)}

    # The saturated reading uses the same transforms with PLANE_SHIFT lower
    # by OVERDRIVE, which saturates the peak as a stronger arrival would.
    low_shift = shift - OVERDRIVE
    return {
        "set": name, "h": h, "step": step, "lag": lag, "scale": scales[h],
        "clean": reading(blocks, arrival, scales, shift, CLEAN_BAR, FLOOR),
        "saturated": reading(blocks, arrival, scales, low_shift, SATURATED_BAR, FLOOR << OVERDRIVE),
        "edge": left_edge(blocks[BLOCK], h, low_shift, lag),
        "plateau": plateau(blocks[BLOCK], h, low_shift, lag),
    }


# ---------------------------------------------------------------- summary

def kind_of(found):
    first, second = found
    if first is None and second is None:
        return "lost"
    if first is not None and second is not None:
        return "double"
    return "once"


def flags_of(report, scale_of, upper=None, lower=None, error=0):
    """Flags of a report, with a non-saturated delay offset moved by error."""
    h, k, _, saturated, delay = report
    offset = km.SATURATED_DELAY if saturated else delay + error
    return km.span_flags(k, scale_of[h], offset, upper, lower)


def count_flags(summary, name, kind, found, scale_of):
    """Flag coverage of one refined outcome, for the model's flags and every variant."""
    first, second = found
    coverage = summary["coverage"]
    if kind == "double":
        summary["first"].append(first[1] - 256 * 32768 / scale_of[first[0]])
        if second[3]:
            summary["second_saturated"].add(second[1])
        else:
            summary["second"].append(second[1] + second[4] / 256)
        if not (flags_of(first, scale_of) >> 1 and flags_of(second, scale_of) & 1):
            summary["unflagged"] += 1

    # A variant must also flag every double with the offset off by the
    # margin toward its limit, which is the estimator error the rule allows.
    for variant in km.UPPER_FLAGS:
        flag = bool(first) and flags_of(first, scale_of, upper=variant) >> 1
        coverage[variant]["flagged"] += flag
        if kind == "double":
            coverage[variant][name] += not flag
            coverage[variant]["margin"] += not flags_of(first, scale_of, upper=variant, error=-MARGIN) >> 1
    for variant in km.LOWER_FLAGS:
        flag = bool(second) and flags_of(second, scale_of, lower=variant) & 1
        coverage[variant]["flagged"] += flag
        if kind == "double":
            coverage[variant][name] += not flag
            coverage[variant]["margin"] += not flags_of(second, scale_of, lower=variant, error=MARGIN) & 1


def summarise(results):
    """Counts per rule and reading, flag coverage, errors and checks of the setup."""
    variants = list(km.UPPER_FLAGS) + list(km.LOWER_FLAGS)
    summary = {
        "counts": {(rule, name): {"lost": 0, "once": 0, "double": 0} for rule in RULES for name in READINGS},
        "coverage": {v: {"clean": 0, "saturated": 0, "margin": 0, "flagged": 0} for v in variants},
        "errors": [], "others": 0, "multiple": 0, "neighbour": 0, "plateaus": [], "edge": [],
        "lost": [], "unflagged": 0, "first": [], "second": [], "second_saturated": set(),
    }
    for result in results:
        scale_of = SETS[result["set"]]
        boundary = 256 * 32768 / result["scale"]
        if result["plateau"]:
            summary["plateaus"].append(result["plateau"])
        summary["errors"] += result["clean"]["errors"]
        for name in READINGS:
            data = result[name]
            for key in ("others", "multiple", "neighbour"):
                summary[key] += data[key]
            for rule, found in data["found"].items():
                kind = kind_of(found)
                summary["counts"][(rule, name)][kind] += 1
                if kind == "lost":
                    summary["lost"].append((rule, name, result["set"], result["h"], result["scale"],
                                            result["lag"] - boundary))
                if rule == "refined":
                    count_flags(summary, name, kind, found, scale_of)

        edge = result["edge"]
        if result["scale"] == EDGE_SCALE and edge is not None and EDGE_LAGS[0] <= edge <= EDGE_LAGS[1]:
            summary["edge"].append({rule: kind_of(found) for rule, found in result["saturated"]["found"].items()})
    return summary


def narrowest(coverage, variants):
    """The variant that flags every double, also off by the margin, with the fewest flagged reports."""
    covering = [(coverage[v]["flagged"], v) for v in variants
                if coverage[v]["clean"] == 0 and coverage[v]["saturated"] == 0 and coverage[v]["margin"] == 0]
    return min(covering)[1] if covering else "none"


def tally(kinds):
    return ", ".join("%d %s" % (sum(1 for k in kinds if k == kind), kind)
                     for kind in ("lost", "once", "double") if kind in kinds)


def report(summary, rule, header):
    """Results table and verdict; returns the exit status."""
    print(header)
    print("rule     reading     lost   once  double")
    for (name, reading_), count in summary["counts"].items():
        print("%-8s %-10s %5d  %5d  %6d" % (name, reading_, count["lost"], count["once"], count["double"]))

    print("flag   doubles missed: clean  saturated  offset off by m   reports flagged")
    for variant, entry in summary["coverage"].items():
        print("%-5s %22d %10d %16d %17d"
              % (variant, entry["clean"], entry["saturated"], entry["margin"], entry["flagged"]))
    upper = narrowest(summary["coverage"], km.UPPER_FLAGS)
    lower = narrowest(summary["coverage"], km.LOWER_FLAGS)
    print("narrowest flags that cover every double, also off by m: %s and %s, model: %s and %s"
          % (upper, lower, km.UPPER_FLAG, km.LOWER_FLAG))

    if summary["first"]:
        print("refined doubles: first report's cell at 256/s %+.3f or later, second report's refined lag "
              "at most %.3f (clean), saturated second reports at lags %s"
              % (min(summary["first"]), max(summary["second"], default=0),
                 sorted(summary["second_saturated"])))

    errors = summary["errors"]
    if errors:
        print("estimator error: worst %.3f lag (%+.3f to %+.3f) over %d clean candidates, margin m = %.3f"
              % (max(map(abs, errors)), min(errors), max(errors), len(errors), MARGIN / 256))
    plateaus = summary["plateaus"]
    if plateaus:
        print("saturated plateau %d to %d cells; 0x%04X with left edge %.2f to %.2f: %d steps, grid %s, refined %s"
              % (min(plateaus), max(plateaus), EDGE_SCALE, EDGE_LAGS[0], EDGE_LAGS[1], len(summary["edge"]),
                 tally([e["grid"] for e in summary["edge"]]) or "none",
                 tally([e["refined"] for e in summary["edge"]]) or "none"))
    print("other reports %d, second matches in one block %d, matches on a neighbouring hypothesis %d"
          % (summary["others"], summary["multiple"], summary["neighbour"]))
    for lost in summary["lost"][:2]:
        print("lost (%s rule, %s): %s set h=%d 0x%04X at 256/s %+.4f" % lost)

    lost = sum(summary["counts"][(rule, name)]["lost"] for name in READINGS)
    doubles = sum(summary["counts"][(rule, name)]["double"] for name in READINGS)
    unflagged = summary["unflagged"] if rule == "refined" else doubles
    if lost or unflagged:
        print("span_sweep: FAIL %s rule: %d arrivals lost, %d of %d doubles not flagged in both blocks"
              % (rule, lost, unflagged, doubles))
        return 1
    print("span_sweep: PASS %s rule: no arrival lost, all %d doubles flagged in both blocks"
          % (rule, doubles))
    return 0


def run(names, hypotheses, jobs):
    """Results of every step of the given sets and hypotheses."""
    with multiprocessing.Pool(jobs) as pool:
        pairs = [(name, h) for name in names for h in hypotheses]
        shifts = pool.map(plane_shift_of, pairs)
        tasks = [(name, h, step, shift) for (name, h), shift in zip(pairs, shifts)
                 for step in range(FIRST_STEP, LAST_STEP + 1)]
        return pool.map(sweep_step, tasks, chunksize=4)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rule", choices=RULES, default="refined",
                        help="rule that sets the exit status (default refined)")
    parser.add_argument("--quick", action="store_true",
                        help="hypotheses 5, 6 (0x9D2F) and 7 of the middle set only, "
                             "leaving out the low and high sets and nine middle hypotheses")
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1),
                        help="worker processes (default 4)")
    args = parser.parse_args()

    names = QUICK_SETS if args.quick else tuple(SETS)
    hypotheses = QUICK_HYPOTHESES if args.quick else tuple(range(km.HYPOTHESES))
    start = time.time()
    results = run(names, hypotheses, args.jobs)
    seconds = time.time() - start
    header = ("span sweep: %s sets, hypotheses %s, %d steps of 1/%d lag from 256/s %+.2f to %+.2f, "
              "clean and saturated, %.0f s on %d processes"
              % (" ".join(names), " ".join(map(str, hypotheses)), LAST_STEP - FIRST_STEP + 1, STEPS_PER_LAG,
                 FIRST_STEP / STEPS_PER_LAG, LAST_STEP / STEPS_PER_LAG, seconds, args.jobs))
    return report(summarise(results), args.rule, header)


if __name__ == "__main__":
    sys.exit(main())
