#!/usr/bin/env python3
# ============================================================================
# fft_unit.py : vectors, simulation and check of the FFT engine bench
# ============================================================================

import argparse
import math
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
    os.path.join(ROOT, "rtl", "twiddle_rom.sv"),
    os.path.join(ROOT, "rtl", "fft_engine.sv"),
    os.path.join(MACROS, "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
    os.path.join(MACROS, "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    os.path.join(HERE, "bench_memory.sv"),
    os.path.join(HERE, "fft_engine_tb.sv"),
]

# Start pulse to done pulse: one cycle to the first count, 9 x 263 + 519 +
# 9 x 263 counts with one more in the last stage, and one cycle to done
EXPECTED_CYCLES = 5255


# ---------------------------------------------------------------- cases

def random_points(rng, limit):
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(km.POINTS)]


def chirp(amplitude):
    points = []
    for n in range(km.POINTS):
        phase = math.pi * n * n / (2 * km.POINTS)
        points.append((round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))))
    return points


def matched_replica(points, first_shift):
    """Conjugate of the engine's own spectrum of points, in row order."""
    spectrum, _ = km.fft_forward(points, first_shift)
    peak = max(max(abs(i), abs(q)) for i, q in spectrum) or 1
    return [(km.sat16(i * 32767 // peak), km.sat16(-q * 32767 // peak)) for i, q in spectrum]


def make_cases():
    """(name, points, replica rows, first_shift) of every case."""
    rng = random.Random(20240611)
    cases = []

    points = random_points(rng, 3000)
    cases.append(("random", points, random_points(rng, 20000), km.stage_shift(points)))

    points = random_points(rng, 32768)
    cases.append(("full scale", points, random_points(rng, 32768), km.stage_shift(points)))

    points = [(0, 0)] * km.POINTS
    cases.append(("zero", points, random_points(rng, 32768), km.stage_shift(points)))

    points = chirp(12000)
    cases.append(("matched chirp", points, matched_replica(points, km.stage_shift(points)),
                  km.stage_shift(points)))

    # A tone of full amplitude gives a full-scale bin, which the replica's
    # full-scale rows drive into the multiply's saturation.
    points = [(round(32000 * math.cos(2 * math.pi * 37 * n / 512)),
               round(-32000 * math.sin(2 * math.pi * 37 * n / 512))) for n in range(km.POINTS)]
    cases.append(("tone", points, [(-32768, 32767)] * km.POINTS, km.stage_shift(points)))

    # A first shift below the data's need makes the first stage saturate.
    points = random_points(rng, 32768)
    cases.append(("forced shift 0", points, random_points(rng, 32768), 0))

    points = random_points(rng, 9000)
    cases.append(("forced shift 1", points, random_points(rng, 12000), 1))

    points = [(0, 0)] * km.POINTS
    points[5] = (-32768, 32767)
    cases.append(("impulse", points, random_points(rng, 32768), km.stage_shift(points)))

    # Equal impulses at points 0 and 1 keep every shift at 0 and meet in the
    # last forward stage as bin 0 = (-16384, -16384), the one spectrum value
    # with which the multiply can saturate.
    points = [(0, 0)] * km.POINTS
    points[0] = (-8192, -8192)
    points[1] = (-8192, -8192)
    replica = random_points(rng, 32768)
    replica[0] = (-32768, 32767)
    cases.append(("multiply limit", points, replica, km.stage_shift(points)))
    return cases


# ---------------------------------------------------------------- reference

class SaturationCount:
    """Counts the model's sat16 calls that limit their argument."""

    def __init__(self):
        self.count = 0
        self.original = km.sat16

    def __enter__(self):
        def counting(v):
            if v < -32768 or v > 32767:
                self.count += 1
            return self.original(v)
        km.sat16 = counting
        return self

    def __exit__(self, *exc):
        km.sat16 = self.original


def reference(points, replica, first_shift):
    with SaturationCount() as forward_sat:
        spectrum, forward_shifts = km.fft_forward(points, first_shift)
    with SaturationCount() as multiply_sat:
        product = km.spectral_multiply(spectrum, replica)
    with SaturationCount() as inverse_sat:
        lags, inverse_shifts = km.fft_inverse(product, km.stage_shift(product))
    return {
        "buffer": lags,
        "exponent": sum(forward_shifts) + sum(inverse_shifts),
        "shifts": forward_shifts + inverse_shifts,
        "saturated": (forward_sat.count, multiply_sat.count, inverse_sat.count),
    }


# ---------------------------------------------------------------- bench

def write_vectors(path, cases):
    with open(path, "w") as f:
        for _, points, replica, first_shift in cases:
            f.write("%08x\n" % first_shift)
            for i, q in points:
                f.write("%08x\n" % km.pack_iq(i, q))
            for i, q in replica:
                f.write("%08x\n" % km.pack_iq(i, q))


def read_results(path):
    results = []
    with open(path) as f:
        lines = [line.split() for line in f if line.strip()]
    n = 0
    while n < len(lines):
        fields = lines[n]
        assert fields[0] == "case", fields
        words = [int(w[0], 16) for w in lines[n + 1:n + 1 + km.POINTS]]
        results.append({"exponent": int(fields[3]), "cycles": int(fields[5]),
                        "buffer": [km.unpack_iq(w) for w in words]})
        n += 1 + km.POINTS
    return results


def build(build_dir, jobs, sources):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "fft_engine_tb", "-Mdir", os.path.join(build_dir, "obj")]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description="FFT engine unit bench")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fft", "engine"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--unit", help="engine source to test in place of rtl/fft_engine.sv")
    args = parser.parse_args()

    sources = list(SOURCES)
    if args.unit:
        sources[2] = os.path.abspath(args.unit)

    os.makedirs(args.build, exist_ok=True)
    cases = make_cases()
    vectors = os.path.join(args.build, "fft_input.hex")
    results_file = os.path.join(args.build, "fft_output.txt")
    if os.path.exists(results_file):
        os.remove(results_file)
    write_vectors(vectors, cases)
    build(args.build, args.jobs, sources)
    run = subprocess.run([os.path.join(args.build, "obj", "Vfft_engine_tb"),
                          "+input=" + vectors, "+output=" + results_file,
                          "+cases=%d" % len(cases)], capture_output=True, text=True)
    print(run.stdout.strip())
    bench_pass = run.returncode == 0 and "BENCH PASS" in run.stdout

    results = read_results(results_file) if os.path.exists(results_file) else []
    failures = 0 if bench_pass else 1
    if len(results) != len(cases):
        print("FAIL: %d results for %d cases" % (len(results), len(cases)))
        failures += 1
    for (name, points, replica, first_shift), got in zip(cases, results):
        expected = reference(points, replica, first_shift)
        wrong = [a for a in range(km.POINTS) if got["buffer"][a] != expected["buffer"][a]]
        status = "ok"
        if wrong or got["exponent"] != expected["exponent"] or got["cycles"] != EXPECTED_CYCLES:
            status = "FAIL"
            failures += 1
        print("%-4s %-15s exponent %2d/%2d  cycles %d  mismatched points %3d  "
              "saturated %s  shifts %s" % (
                  status, name, got["exponent"], expected["exponent"], got["cycles"], len(wrong),
                  "/".join(str(c) for c in expected["saturated"]),
                  "".join(str(s) for s in expected["shifts"])))
        for a in wrong[:4]:
            print("     point %3d got %s expected %s" % (a, got["buffer"][a], expected["buffer"][a]))
    print("fft_engine unit: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
