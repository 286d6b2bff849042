#!/usr/bin/env python3
# ============================================================================
# run_resampler.py : resampler unit vectors, build and run
# ============================================================================

import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[2]
sys.path.insert(0, str(REPO / "model"))

import kohat_model as model  # noqa: E402

MACROS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
SCALE_MIN = model.SCALE_MIN
SCALE_MAX = model.SCALE_MAX


# ---------------------------------------------------------------- data sets

def lowpass_taps(gain):
    """Windowed-sinc fractional-delay filter, 128 phases of 8 taps."""
    coef = []
    for p in range(model.PHASES):
        mu = p / model.PHASES
        taps = []
        for j in range(model.TAPS):
            t = j - 3 - mu
            sinc = 1.0 if abs(t) < 1e-12 else math.sin(math.pi * t) / (math.pi * t)
            window = 0.5 + 0.5 * math.cos(math.pi * t / 4.5)
            taps.append(sinc * window)
        total = sum(taps)
        coef.append([max(-32768, min(32767, round(gain * 32768 * t / total))) for t in taps])
    return coef


def sample_word(i, q):
    return model.pack_sample(i, q)


def data_set(number, rng):
    """(ring, coef) of one data set."""
    if number == 0:
        coef = lowpass_taps(0.95)
        ring = [sample_word(rng.randint(-250, 250), rng.randint(-250, 250)) for _ in range(model.RING)]
    elif number == 1:
        coef = lowpass_taps(0.95)
        ring = [sample_word(rng.randint(-700, 700), rng.randint(-700, 700)) for _ in range(model.RING)]
    elif number == 2:
        coef = [[rng.randint(-32768, 32767) for _ in range(model.TAPS)] for _ in range(model.PHASES)]
        ring = [sample_word(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.RING)]
    elif number == 3:
        corners = [-32768, 32767, 0, -1, 1]
        coef = [[rng.choice(corners) for _ in range(model.TAPS)] for _ in range(model.PHASES)]
        edges = [-2048, 2047, 0, -1, 1]
        ring = [sample_word(rng.choice(edges), rng.choice(edges)) for _ in range(model.RING)]
    else:
        coef = [[rng.randint(-4096, 4095) for _ in range(model.TAPS)] for _ in range(model.PHASES)]
        ring = [sample_word(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.RING)]
    return ring, coef


def write_hex(path, words):
    path.write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))


# ---------------------------------------------------------------- cases

def generate(directory, corrupt):
    rng = random.Random(1279)
    directory.mkdir(parents=True, exist_ok=True)
    sets = []
    for number in range(5):
        ring, coef = data_set(number, rng)
        ring0, ring1 = model.ring_words(ring)
        coef0, coef1 = model.coef_words(coef)
        write_hex(directory / f"set{number}_ring0.hex", ring0)
        write_hex(directory / f"set{number}_ring1.hex", ring1)
        write_hex(directory / f"set{number}_coef0.hex", coef0)
        write_hex(directory / f"set{number}_coef1.hex", coef1)
        sets.append((ring, coef))

    # both ends of the scale range at every base block, then random scales
    cases = []
    for block in range(4):
        for scale in (SCALE_MIN, SCALE_MAX):
            index = len(cases)
            cases.append((index % 5, block, scale, index % 4))
    for index in range(6):
        cases.append((rng.randrange(5), rng.randrange(4), rng.randint(SCALE_MIN, SCALE_MAX), (index + 1) % 4))

    lines = []
    for number, (set_number, block, scale, mode) in enumerate(cases):
        ring, coef = sets[set_number]
        out, shift = model.resample(ring, coef, scale, block)
        words = [model.pack_iq(i, q) for i, q in out]
        if corrupt and number == 1:
            words[300] ^= 0x00010000
        write_hex(directory / f"case{number}_expect.hex", words)
        seed = rng.getrandbits(32) | 1
        lines.append(f"{set_number} {block} {scale:04x} {mode} {seed:08x} {shift}\n")
    (directory / "cases.txt").write_text("".join(lines))
    return len(cases)


# ---------------------------------------------------------------- build and run

def build(columns, build_dir, threads, simulator):
    """Build the bench; returns the command that runs it."""
    rtl = [REPO / "rtl/kohat_pkg.sv", REPO / "rtl/resampler.sv"]
    bench = [HERE / "bench_macro.sv", HERE / "bench_sram.sv", HERE / "resampler_tb.sv"]
    if simulator == "icarus":
        # four-state run on the plain memory model, as Icarus cannot read the kit's
        binary = build_dir / f"icarus_c{columns}.vvp"
        command = [
            "iverilog", "-g2012", "-s", "resampler_tb", "-o", str(binary),
            f"-Presampler_tb.COLUMNS={columns}", "-Presampler_tb.KIT_MODEL=0",
        ] + [str(s) for s in rtl + bench]
        run = ["vvp", "-n", str(binary)]
    else:
        obj = build_dir / f"obj_c{columns}"
        macros = [MACROS / "sky130_sram_1kbyte_1rw1r_32x256_8.v", MACROS / "sky130_sram_2kbyte_1rw1r_32x512_8.v"]
        command = [
            "verilator", "--binary", "--timing", "-j", str(threads), "--assert",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY",
            "--timescale", "1ns/1ps", "--top-module", "resampler_tb", f"-GCOLUMNS={columns}",
            "--Mdir", str(obj), "-o", "resampler_tb",
        ] + [str(s) for s in rtl + bench + macros]
        run = [str(obj / "resampler_tb")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"FAIL build COLUMNS={columns}")
    return run


def main():
    parser = argparse.ArgumentParser(description="Resampler unit test against the reference model.")
    parser.add_argument("--columns", type=int, nargs="+", default=[4, 3, 2])
    parser.add_argument("--build-dir", type=Path, default=REPO / "build/resampler")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit; the run must fail")
    args = parser.parse_args()

    vectors = args.build_dir / "vectors"
    count = generate(vectors, args.corrupt)
    print(f"{count} cases in {vectors}")

    failed = []
    for columns in args.columns:
        run = build(columns, args.build_dir, args.threads, args.simulator)
        result = subprocess.run(run + [f"+vectors={vectors}"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (args.build_dir / f"run_{args.simulator}_c{columns}.log").write_text(output)
        print(output, end="")
        if result.returncode != 0 or f"PASS COLUMNS={columns}" not in output:
            failed.append(columns)

    if failed:
        print(f"FAIL resampler ({args.simulator}), COLUMNS {failed}")
        return 1
    print(f"PASS resampler ({args.simulator})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
