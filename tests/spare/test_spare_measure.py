#!/usr/bin/env python3
"""Cluster measure of the spare ECO on its layout and on spoiled plans and lists."""

import argparse
import json
import os
import subprocess
import sys


def run(build, lef, plan, spares):
    command = [sys.executable, "spare/measure.py", "--def", f"{build}/9_final.def", "--lef", *lef,
               "--spares", spares, "--plan", plan]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the spare ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    plan_path = f"{arguments.build}/plan.json"
    spares_path = f"{arguments.build}/spare_list.tsv"
    plan = json.load(open(plan_path))

    # Make a plan that asks for less reach than the layout gives
    near_plan = f"{arguments.work}/plan_near.json"
    json.dump({**plan, "distance_um": 100}, open(near_plan, "w"))

    # Make a spare list that names a cell the layout lacks
    missing = f"{arguments.work}/spare_list_missing.tsv"
    with open(spares_path) as source, open(missing, "w") as target:
        target.write(source.read())
        target.write("spare\tspare_not_placed_0\tsg13g2_inv_1\tspare_grid_0\n")

    cases = [
        ("layout as built", plan_path, spares_path, 0),
        ("distance of 100 um", near_plan, spares_path, 1),
        ("listed spare not in the layout", plan_path, missing, 1),
    ]
    failures = 0
    for name, plan_file, spare_file, expected in cases:
        code, lines = run(arguments.build, arguments.lef, plan_file, spare_file)
        verdict = "fails" if code else "passes"
        good = (code != 0) == (expected != 0)
        print(f"test spare measure: {name}: {verdict} ({lines[-1] if lines else 'no output'})"
              f"{'' if good else ' - WRONG'}")
        failures += not good
    if failures:
        print(f"test spare measure: FAIL {failures} of {len(cases)} cases")
        sys.exit(1)
    print(f"test spare measure: passed, {len(cases)} cases")


if __name__ == "__main__":
    main()
