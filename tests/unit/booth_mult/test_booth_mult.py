#!/usr/bin/env python3
"""Booth multiplier: RTL against the model."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.booth import booth_mult  # noqa: E402

RANDOM_COUNT = 200000


def exhaustive(width):
    values = np.arange(-(1 << (width - 1)), 1 << (width - 1), dtype=np.int64)
    a, b = np.meshgrid(values, values, indexing="ij")
    return a.ravel(), b.ravel()


def randomized(width, count, seed):
    rng = np.random.default_rng(seed)
    low, high = -(1 << (width - 1)), 1 << (width - 1)
    a = rng.integers(low, high, count, dtype=np.int64)
    b = rng.integers(low, high, count, dtype=np.int64)
    # Add the corners of both ranges
    corners = np.array([low, low + 1, -1, 0, 1, high - 1], dtype=np.int64)
    ca, cb = np.meshgrid(corners, corners, indexing="ij")
    return np.concatenate([a, ca.ravel()]), np.concatenate([b, cb.ravel()])


def error_statistics(width, a, b, product):
    exact = (a * b + (1 << (width - 2))) >> (width - 1)
    corner = (a == -(1 << (width - 1))) & (b == -(1 << (width - 1)))
    error = (product - exact)[~corner]
    return error.mean(), np.abs(error).mean(), int(np.abs(error).max())


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulate(template, work, rtl, plusargs, seed):
    bench = Path(__file__).resolve().parent / "tb_booth_mult.sv"
    files = work / "files.f"
    files.write_text(f"{rtl}\n{bench}\n")
    command = shlex.split(template.format(files=files, top="tb_booth_mult", seed=seed)) + plusargs
    print("running the bench")
    subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "eq" / "booth_mult"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "booth_mult.sv"))
    parser.add_argument("--mean-limit", type=float, default=0.1, help="largest mean error against rounding, in LSB")
    parser.add_argument("--inject", action="store_true", help="flip one model output to check the test")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Write the vectors
    sets = {
        8: exhaustive(8),
        10: randomized(10, RANDOM_COUNT, args.seed),
        12: randomized(12, RANDOM_COUNT, args.seed + 1),
    }
    vectors = work / "vectors.txt"
    with open(vectors, "w") as handle:
        for width, (a, b) in sets.items():
            for x, y in zip(a.tolist(), b.tolist()):
                handle.write(f"{width} {x} {y}\n")
    print(f"wrote {sum(len(a) for a, _ in sets.values())} vectors")

    # Run the RTL
    results = work / "results.txt"
    results.unlink(missing_ok=True)
    simulate(args.simulator, work, Path(args.rtl).resolve(), [f"+vectors={vectors}", f"+results={results}"],
             args.seed)
    rows = np.loadtxt(results, dtype=np.int64, ndmin=2)

    # Compare each width with the model
    passed = failed = 0
    for width, (a, b) in sets.items():
        got = rows[rows[:, 0] == width]
        expected = booth_mult(a, b, width)
        if args.inject:
            expected = expected.copy()
            expected[len(expected) // 2] ^= 1
        if len(got) != len(a) or not (np.array_equal(got[:, 1], a) and np.array_equal(got[:, 2], b)):
            print(f"WIDTH {width}: result file does not match the vectors")
            failed += 1
            continue
        mismatches = np.flatnonzero(got[:, 3] != expected)
        mean, mean_abs, worst = error_statistics(width, a, b, got[:, 3])
        kind = "exhaustive" if width == 8 else "random"
        if len(mismatches) == 0 and (abs(mean) > args.mean_limit or worst > 1):
            failed += 1
            print(f"WIDTH {width} {kind}: matches the model, but the error against rounding is too large "
                  f"(mean {mean:+.4f}, max {worst} LSB)")
        elif len(mismatches) == 0:
            passed += 1
            print(f"WIDTH {width} {kind}: {len(a)} products match the model "
                  f"(error against rounding: mean {mean:+.4f}, mean abs {mean_abs:.4f}, max {worst} LSB)")
        else:
            failed += 1
            first = mismatches[0]
            print(f"WIDTH {width} {kind}: {len(mismatches)} mismatches, first a={a[first]} b={b[first]} "
                  f"rtl={got[first, 3]} model={expected[first]}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
