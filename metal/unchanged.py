#!/usr/bin/env python3
"""Instances of two DEFs compared."""

import argparse
import re
import sys


def components(path):
    found = {}
    inside = False
    text = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        text += line
        if ";" in line:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text, re.S)
            if not match:
                sys.exit(f"metal unchanged: unparsed component in {path}: {text.strip()[:80]}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            found[match.group(1)] = (match.group(2), place.groups() if place else None)
            text = ""
    if not found:
        sys.exit(f"metal unchanged: no component read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before = components(arguments.before)
    after = components(arguments.after)
    print(f"metal unchanged: {len(before)} instances before, {len(after)} after", flush=True)
    faults = []
    for name in sorted(set(before) - set(after)):
        faults.append(f"removed {name}")
    for name in sorted(set(after) - set(before)):
        faults.append(f"added {name}")
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            faults.append(f"resized {name}: {before[name][0]} -> {after[name][0]}")
        elif before[name][1] != after[name][1]:
            faults.append(f"moved {name}: {before[name][1]} -> {after[name][1]}")
    for fault in faults[:20]:
        print(f"metal unchanged: {fault}")
    if faults:
        print(f"metal unchanged: FAIL, {len(faults)} instances added, removed, moved or resized")
        sys.exit(1)
    print("metal unchanged: pass, every instance keeps its master and place")


if __name__ == "__main__":
    main()
