#!/usr/bin/env python3
"""Power tables against a spoiled instance power table"""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "power" / "tables.py"


def run_tables(arguments, instances, out):
    command = [sys.executable, str(SCRIPT), "--signoff", arguments.signoff, "--netlist", arguments.netlist,
               "--liberty", arguments.liberty, "--macro-liberty", *arguments.macro_liberty,
               "--banks", arguments.banks, "--counts", arguments.counts, "--out", str(out)]
    if instances:
        command += ["--instances", str(instances)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def spoil(source, target, added_w):
    """Copies the table with one register's power raised."""
    with open(source) as reader, open(target, "w", newline="") as writer:
        rows = csv.reader(reader, delimiter="\t")
        out = csv.writer(writer, delimiter="\t", lineterminator="\n")
        out.writerow(next(rows))
        changed = None
        for row in rows:
            if changed is None and row[1].startswith("sg13g2_sdfrbp") and not row[0].startswith("spare_"):
                row[5] = repr(float(row[5]) + added_w)
                changed = row[0]
            out.writerow(row)
    if changed is None:
        raise SystemExit("test power tables: no register row to spoil")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--banks", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Real table: the rows add up
    print("test power tables: sign-off table", flush=True)
    code, text = run_tables(arguments, None, work / "real")
    if code != 0 or "power tables: PASS" not in text:
        print(f"  FAIL: exit {code} on the sign-off's own table\n{text}")
        failures += 1
    else:
        print("  passes as it should")

    # One register 1 mW too high: the sequential rows miss the sign-off by more than 1%
    print("test power tables: one register row raised by 1 mW", flush=True)
    spoiled = work / "instances_spoiled.tsv"
    name = spoil(Path(arguments.signoff) / "power" / "instances.tsv", spoiled, 1e-3)
    code, text = run_tables(arguments, spoiled, work / "spoiled")
    if code != 1 or "bank rows give sequential" not in text or "do not add up" not in text:
        print(f"  FAIL: exit {code} with {name} raised\n{text}")
        failures += 1
    else:
        print(f"  fails as it should ({name} raised)")

    print("test power tables: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
