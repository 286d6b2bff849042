#!/usr/bin/env python3
# ============================================================================
# magnitude_unit.py : vectors, simulation and check of the magnitude bench
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kohat_model as km  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog"
SOURCES = [
    os.path.join(ROOT, "rtl", "kohat_pkg.sv"),
    os.path.join(ROOT, "rtl", "magnitude.sv"),
    os.path.join(MACROS, "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
    os.path.join(MACROS, "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    os.path.join(ROOT, "tests", "unit", "fft", "bench_memory.sv"),
    os.path.join(HERE, "magnitude_tb.sv"),
]

# Start pulse to done pulse: two cycles to the first read, 128 reads, seven
# cycles from the last read to its plane write, and one cycle to done
EXPECTED_CYCLES = 137


# ---------------------------------------------------------------- runs

def buffer_of(rng, kind):
    if kind == "zero":
        return [(0, 0)] * km.POINTS
    if kind == "extreme":
        corners = [-32768, 32767, 0, -1, 1, -32767]
        return [(rng.choice(corners), rng.choice(corners)) for _ in range(km.POINTS)]
    limit = kind
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(km.POINTS)]


def make_runs():
    """(clear before, hypothesis, exponent, plane shift, buffer) of every run."""
    rng = random.Random(77)
    plan = [
        # h, E, PLANE_SHIFT, data
        (0, 18, 36, 300),         # d = 0
        (1, 10, 36, 32768),       # d = -16
        (2, 30, 36, 4),           # d = 24, every nonzero power saturates
        (3, 0, 63, 32768),        # d = -63
        (4, 13, 36, 32768),       # d = -10
        (5, 16, 20, 12),          # d = 12
        (6, 20, 0, "zero"),       # d = 40 on zero data
        (7, 18, 51, "extreme"),   # d = -15, P = 2^31 saturates
        (8, 36, 36, 256),         # d = 36
        (9, 2, 36, 32768),        # d = -32
        (10, 0, 33, 32768),       # d = -33
        (11, 17, 18, 2),          # d = 16
    ]
    runs = []
    for n, (h, e, ps, kind) in enumerate(plan):
        runs.append((n == 0, h, e, ps, buffer_of(rng, kind)))
    # The next block clears the sum and writes over three hypotheses.
    runs.append((True, 0, 9, 33, buffer_of(rng, 32768)))    # d = -15
    runs.append((False, 4, 25, 35, buffer_of(rng, 700)))    # d = 15
    runs.append((False, 11, 12, 25, buffer_of(rng, 6000)))  # d = -1
    return runs


# ---------------------------------------------------------------- bench

def write_vectors(path, runs):
    with open(path, "w") as f:
        for clear, h, e, ps, buf in runs:
            f.write("%08x\n" % ((int(clear) << 24) | (h << 16) | (e << 8) | ps))
            for i, q in buf:
                f.write("%08x\n" % km.pack_iq(i, q))


def build(build_dir, jobs, sources):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "magnitude_tb", "-Mdir", os.path.join(build_dir, "obj")]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description="magnitude unit bench")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fft", "magnitude"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--unit", help="magnitude source to test in place of rtl/magnitude.sv")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    sources = list(SOURCES)
    if args.unit:
        sources[1] = os.path.abspath(args.unit)
    runs = make_runs()
    vectors = os.path.join(args.build, "magnitude_input.hex")
    results = os.path.join(args.build, "magnitude_output.txt")
    if os.path.exists(results):
        os.remove(results)
    write_vectors(vectors, runs)
    build(args.build, args.jobs, sources)
    run = subprocess.run([os.path.join(args.build, "obj", "Vmagnitude_tb"), "+input=" + vectors,
                          "+output=" + results, "+runs=%d" % len(runs)],
                         capture_output=True, text=True)
    print(run.stdout.strip())
    failures = 0 if run.returncode == 0 and "BENCH PASS" in run.stdout else 1

    lines = open(results).read().split("\n") if os.path.exists(results) else []
    reports = [line.split() for line in lines if line.startswith("run ")]
    rows = [line.split() for line in lines if line and not line.startswith("run ")]
    if len(reports) != len(runs) or len(rows) != 512:
        print("FAIL: %d run reports and %d plane rows" % (len(reports), len(rows)))
        return 1

    planes = [[0xA5A50000 | (b << 12) | row for row in range(512)] for b in range(3)]
    plane_sum = 0
    for (clear, h, e, ps, buf), report in zip(runs, reports):
        values = km.magnitude(buf[:km.LAGS], e, ps)
        if clear:
            plane_sum = 0
        plane_sum += sum(values)
        for m in range(128):
            planes[h % 3][(h // 3) * 128 + m] = (values[2 * m + 1] << 16) | values[2 * m]
        got_sum = int(report[3])
        cycles = int(report[5])
        saturated = sum(1 for v in values if v == 65535)
        status = "ok" if got_sum == plane_sum and cycles == EXPECTED_CYCLES else "FAIL"
        failures += status != "ok"
        print("%-4s h %2d  d %3d  sum %9d/%9d  cycles %d  saturated %3d  zero %3d" % (
            status, h, 2 * e - ps, got_sum, plane_sum, cycles, saturated,
            sum(1 for v in values if v == 0)))

    wrong = 0
    for row in range(512):
        for b in range(3):
            got = int(rows[row][b], 16)
            if got != planes[b][row]:
                wrong += 1
                if wrong <= 5:
                    print("     plane %d row %3d got %08x expected %08x" % (b, row, got, planes[b][row]))
    print("plane words mismatched: %d of 1536" % wrong)
    failures += wrong != 0
    print("magnitude unit: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
