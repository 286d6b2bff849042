#!/usr/bin/env python3
# ============================================================================
# run_peak.py : peak engine vectors, simulation and check
# ============================================================================
"""Builds the peak engine cases, runs the unit testbench and checks it.

Expected words come from the reference model's peak search. With
--corrupt, one expected word of the first case with arrivals is altered,
and the run must then fail.
"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kohat_model as km  # noqa: E402

MACRO = "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
HYPOTHESES = 12
LAGS = 256
SCALE_MIN = 0x8101
SCALE_MAX = 0xBE60
DEFAULT_SCALES = [SCALE_MIN + h * (SCALE_MAX - SCALE_MIN) // 11 for h in range(HYPOTHESES)]


# ---------------------------------------------------------------- planes

def flat(value=0):
    return [[value] * LAGS for _ in range(HYPOTHESES)]


def noise(rng, top):
    return [[rng.randrange(top + 1) for _ in range(LAGS)] for _ in range(HYPOTHESES)]


def bump(plane, h, k, peak, left, right, up, down):
    plane[h][k] = peak
    plane[h][k - 1] = left
    plane[h][k + 1] = right
    if h > 0:
        plane[h - 1][k] = up
    if h < HYPOTHESES - 1:
        plane[h + 1][k] = down


def total(plane):
    return sum(sum(row) for row in plane) & 0xFFFFFFF


# ---------------------------------------------------------------- cases

def directed(rng):
    cases = []

    # nothing above the threshold
    plane = noise(rng, 40)
    cases.append(("below threshold", plane, 0x0400, total(plane), DEFAULT_SCALES))

    # all zero
    plane = flat(0)
    cases.append(("zero plane", plane, 0x0400, 0, DEFAULT_SCALES))

    # first and last hypothesis
    plane = noise(rng, 20)
    bump(plane, 0, 100, 9000, 4000, 7000, 0, 3000)
    bump(plane, 11, 40, 8000, 7500, 1000, 6000, 0)
    bump(plane, 0, 7, 6000, 5999, 5999, 0, 6000)
    bump(plane, 11, 250, 5000, 100, 4999, 5000, 0)
    cases.append(("hypotheses 0 and 11", plane, 0x0400, total(plane), DEFAULT_SCALES))

    # first and last lag, and the block span
    # With s = 0xBE60 the last accepted lag is 172, with s = 0x8101 it is 254.
    plane = noise(rng, 20)
    scales = [SCALE_MIN] + [SCALE_MAX] * 11
    bump(plane, 0, 254, 6500, 1000, 6400, 0, 5000)
    bump(plane, 3, 1, 7000, 6000, 2000, 3000, 3000)
    bump(plane, 7, 200, 9000, 100, 100, 100, 100)
    bump(plane, 10, 173, 8000, 100, 100, 100, 100)
    bump(plane, 11, 172, 4000, 100, 3000, 100, 0)
    cases.append(("lags 1 and 254, span", plane, 0x0100, total(plane), scales))

    # span edge exactly: 0xBE60 * 172 < 257 * 32768 <= 0xBE60 * 173
    plane = noise(rng, 10)
    for h in range(0, 12, 2):
        bump(plane, h, 171 + (h // 2) % 4, 3000 + h, 10, 10, 10, 10)
    scales = [SCALE_MAX] * 6 + [0x8000, 0x0000, 0xFFFF, 0x8081, 0x8080, 0x8082]
    cases.append(("span edge", plane, 0x0040, total(plane), scales))

    # ties in both directions
    plane = noise(rng, 20)
    for k in (30, 31):
        plane[4][k] = 5000
    for h in (6, 7):
        plane[h][60] = 4800
    plane[8][90] = 4700
    plane[9][91] = 4700
    plane[9][120] = 4600
    plane[8][121] = 4600
    plane[2][150] = 4900
    plane[2][152] = 4900
    plane[2][151] = 4900
    cases.append(("ties", plane, 0x0100, total(plane), DEFAULT_SCALES))

    # saturated flat top
    plane = noise(rng, 30)
    for h in (5, 6):
        for k in range(80, 84):
            plane[h][k] = 65535
    plane[5][79] = 60000
    plane[6][84] = 30000
    plane[9][10] = 65535
    cases.append(("saturated flat top", plane, 0x0400, total(plane), DEFAULT_SCALES))

    # six equal peaks, the first four in scan order remain
    plane = noise(rng, 20)
    for h, k in ((1, 200), (1, 20), (3, 3), (7, 77), (8, 150), (10, 40)):
        bump(plane, h, k, 3333, 1000, 1000, 1000, 1000)
    cases.append(("six equal peaks", plane, 0x0400, total(plane), DEFAULT_SCALES))

    # threshold equality: T * S = 786432 * 1000
    plane = noise(rng, 20)
    bump(plane, 2, 50, 1000, 500, 500, 500, 500)
    bump(plane, 6, 60, 1001, 500, 500, 500, 500)
    cases.append(("threshold edge", plane, 0x0400, 768000, DEFAULT_SCALES))

    # threshold beyond 16 bits of power
    plane = noise(rng, 65535)
    cases.append(("threshold out of range", plane, 0xFFFF, 0xFFFFFFF, DEFAULT_SCALES))

    # every cell saturated
    plane = flat(65535)
    cases.append(("all saturated", plane, 0x0001, 1, DEFAULT_SCALES))

    # extreme offsets
    plane = noise(rng, 5)
    bump(plane, 4, 20, 40000, 40000 - 1, 0, 0, 40000)
    bump(plane, 7, 70, 30000, 0, 30000, 29999, 0)
    bump(plane, 9, 110, 20000, 1, 19999, 19999, 1)
    cases.append(("extreme offsets", plane, 0x0100, total(plane), DEFAULT_SCALES))
    return cases


def random_cases(rng, count):
    cases = []
    for n in range(count):
        style = n % 4
        if style == 0:
            plane = noise(rng, 65535)
            threshold = rng.choice([0x0000, 0x0100, 0x0180, 0x01F0])
        elif style == 1:
            plane = noise(rng, 15)
            threshold = rng.choice([0x0100, 0x0180, 0x01C0])
        elif style == 2:
            plane = noise(rng, 300)
            for _ in range(rng.randrange(1, 12)):
                h = rng.randrange(HYPOTHESES)
                k = rng.randrange(1, LAGS - 1)
                peak = rng.choice([65535, rng.randrange(300, 65535)])
                bump(plane, h, k, peak, rng.randrange(peak + 1), rng.randrange(peak + 1),
                     rng.randrange(peak + 1), rng.randrange(peak + 1))
            threshold = rng.randrange(0x0100, 0x2000)
        else:
            plane = noise(rng, 3)
            threshold = rng.choice([0x0000, 0x0400])
        if rng.random() < 0.5:
            scales = [rng.randrange(SCALE_MIN, SCALE_MAX + 1) for _ in range(HYPOTHESES)]
        else:
            scales = [rng.randrange(0x10000) for _ in range(HYPOTHESES)]
        plane_sum = total(plane) if rng.random() < 0.8 else rng.randrange(1 << 28)
        cases.append((f"random {n}", plane, threshold, plane_sum, scales))
    return cases


# ---------------------------------------------------------------- vectors

def expected_words(plane, threshold, plane_sum, scales):
    arrivals = km.peak_search(plane, scales, threshold, plane_sum)
    words = []
    for arrival in arrivals:
        words.extend(km.arrival_words(arrival))
    words.extend([0] * (8 - len(words)))
    return len(arrivals), words


def write_vectors(path, cases, corrupt):
    lines = [f"{len(cases):08x}"]
    corrupted = not corrupt
    for _, plane, threshold, plane_sum, scales in cases:
        count, words = expected_words(plane, threshold, plane_sum, scales)
        if not corrupted and count > 0:
            words[1] ^= 0x00000001
            corrupted = True
        banks = km.plane_words(plane)
        body = [threshold, plane_sum] + list(scales)
        for bank in banks:
            body.extend(bank)
        body.append(count)
        body.extend(words)
        lines.extend(f"{w & 0xFFFFFFFF:08x}" for w in body)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- run

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "peak"))
    parser.add_argument("--random", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    rng = random.Random(args.seed)
    cases = directed(rng) + random_cases(rng, args.random)
    vectors = os.path.join(args.build, "peak_vectors.hex")
    write_vectors(vectors, cases, args.corrupt)

    here = os.path.dirname(os.path.abspath(__file__))
    objects = os.path.join(args.build, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "1", "-Wno-INITIALDLY",
                    "--top-module", "peak_engine_tb", "-Mdir", objects,
                    os.path.join(ROOT, "rtl", "kohat_pkg.sv"),
                    os.path.join(ROOT, "rtl", "peak_engine.sv"),
                    MACRO,
                    os.path.join(here, "peak_engine_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(objects, "Vpeak_engine_tb"), f"+vectors={vectors}"],
                            capture_output=True, text=True, check=False)
    log = result.stdout + result.stderr
    with open(os.path.join(args.build, "peak_engine_tb.log"), "w") as handle:
        handle.write(log)

    for line in log.splitlines():
        found = re.match(r"CASE (\d+) (.*)", line)
        if found:
            print(f"{line}  ({cases[int(found.group(1))][0]})")
        elif line.startswith(("ERROR", "SUMMARY", "FATAL")) or "Assertion" in line:
            print(line)

    summary = re.search(r"SUMMARY cases (\d+) failed (\d+) protocol_errors (\d+)", log)
    passed = (summary is not None and int(summary.group(1)) == len(cases)
              and int(summary.group(2)) == 0 and "Assertion" not in log)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
