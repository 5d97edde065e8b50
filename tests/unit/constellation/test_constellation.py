#!/usr/bin/env python3
"""Constellation tables: model checks and the SystemVerilog package against the model."""

import argparse
import cmath
import dataclasses
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import constellation as cn  # noqa: E402


def expected_rows():
    rows = []
    for modcod in range(32):
        c = cn.constellation(modcod)
        rows.append(("M", modcod, c.modulation, c.bits, c.rings))
        for ring in range(4):
            present = ring < c.rings
            rows.append((
                "R", modcod, ring,
                cn.ring_radius_fixed(modcod, ring),
                cn.ring_radius_square(modcod, ring),
                cn.ring_threshold_fixed(modcod, ring),
                cn.ring_threshold_square(modcod, ring),
                c.ring_points[ring] if present else 0,
                c.ring_half_offset[ring] if present else 0,
            ))
    return rows


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulate(template, work):
    sources = [ROOT / "rtl" / "constellation_pkg.sv", Path(__file__).resolve().parent / "tb_constellation.sv"]
    files = work / "files.f"
    files.write_text("".join(f"{source}\n" for source in sources))
    command = shlex.split(template.format(files=files, top="tb_constellation", seed=1))
    print("running the package dump")
    output = subprocess.run(command, check=True, capture_output=True, text=True)
    rows = []
    for line in output.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in ("M", "R"):
            rows.append((fields[0], *map(int, fields[1:])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "cl" / "constellation"))
    parser.add_argument("--inject", action="store_true", help="break one table entry to check the test")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def result(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    # Check the model's own rules, and that they catch a moved point
    table = dict(cn.TABLE)
    if args.inject:
        bad = table[24]
        table[24] = dataclasses.replace(bad, points=(bad.points[1],) + bad.points[1:])
    try:
        cn.check(table)
        result("model", True, "energy 1, ring sizes and point phases of MODCOD 1 to 28")
    except AssertionError as error:
        result("model", False, f"check failed at {error}")

    # Spot values typed in from the standard
    c18, c28 = cn.constellation(18), cn.constellation(28)
    ratios = (round(c18.radii[1] / c18.radii[0], 6), round(c28.radii[2] / c28.radii[0], 6))
    result("ring_ratios", ratios == (3.15, 4.30), f"16APSK 2/3 gamma {ratios[0]}, 32APSK 9/10 gamma2 {ratios[1]}")
    qpsk_first = cn.points(1)[0]
    result("qpsk_mapping", abs(qpsk_first - cmath.rect(1, cmath.pi / 4)) < 1e-12, f"symbol 00 at {qpsk_first:.4f}")

    # Generated package up to date
    generator = subprocess.run([sys.executable, str(ROOT / "model" / "gen_constellation_pkg.py"), "--check"],
                               capture_output=True, text=True)
    result("package_current", generator.returncode == 0, generator.stdout.strip())

    # Package functions against the model
    expected = expected_rows()
    if args.inject:
        expected[1] = expected[1][:3] + (expected[1][3] + 1,) + expected[1][4:]
    actual = simulate(args.simulator, work)
    mismatch = next((k for k, (a, b) in enumerate(zip(expected, actual)) if a != b), None)
    if mismatch is None and len(expected) != len(actual):
        mismatch = min(len(expected), len(actual))
    if mismatch is None:
        result("package_values", True, f"{len(actual)} rows equal to the model")
    else:
        got = actual[mismatch] if mismatch < len(actual) else "nothing"
        result("package_values", False, f"row {mismatch}: package {got}, model {expected[mismatch]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
