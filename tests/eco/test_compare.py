#!/usr/bin/env python3
# ECO comparison test

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "eco")
LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


def compare(work, old, new):
    out = os.path.join(work, "cones.json")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "eco", "compare.py"), "--old", old, "--new", new,
                          "--liberty", LIBERTY, "--work", os.path.join(work, "compare"), "--out", out],
                         capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0:
        return None, run.stdout + run.stderr
    with open(out) as handle:
        return json.load(handle), run.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        # Restructured logic stays, changed logic and a new register are found
        print("test compare: patched case")
        cones, _ = compare(work, os.path.join(CASES, "old.v"), os.path.join(CASES, "new.v"))
        changed = sorted(point["instance"] for point in cones["endpoints"] if not point["new"])
        new = sorted(flop["name"] for flop in cones["flops"])
        restructured = sorted(point[0] for point in cones["restructured"])
        for label, seen, expected in (("changed", changed, ["b_reg"]), ("new", new, ["c_reg"]),
                                      ("restructured", restructured, ["a_reg"])):
            result = "pass" if seen == expected else "FAIL"
            failures += result == "FAIL"
            print(f"test compare: {label} {seen}, expected {expected}: {result}")

        # A netlist against itself changes nothing
        print("test compare: unchanged case")
        cones, _ = compare(work, os.path.join(CASES, "old.v"), os.path.join(CASES, "old.v"))
        result = "pass" if not cones["endpoints"] and not cones["flops"] else "FAIL"
        failures += result == "FAIL"
        print(f"test compare: no change found: {result}")

        # Ports that differ are refused
        print("test compare: refused case")
        with open(os.path.join(CASES, "new.v")) as handle:
            text = handle.read().replace("output z;", "output z;\n  input w;").replace("x, y, z)", "x, y, z, w)")
        bad = os.path.join(work, "ports.v")
        with open(bad, "w") as handle:
            handle.write(text)
        cones, message = compare(work, os.path.join(CASES, "old.v"), bad)
        result = "pass" if cones is None and "ports differ" in message else "FAIL"
        failures += result == "FAIL"
        print(f"test compare: differing ports refused: {result}")
    print(f"test compare: {'PASS' if failures == 0 else 'FAIL'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
