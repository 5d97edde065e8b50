#!/usr/bin/env python3
# Macros of two layouts

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def macros(path):
    found = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2).startswith("RM_"):
                    name, master, status, x, y, orient = match.groups()
                    found[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    args = parser.parse_args()

    before = macros(args.before)
    after = macros(args.after)
    if not before:
        sys.exit(f"snr macros: no macro in {args.before}")
    faults = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"{name} is gone")
        elif name not in before:
            faults.append(f"{name} is new")
        elif before[name] != after[name]:
            faults.append(f"{name} was {before[name]}, is {after[name]}")
        else:
            master, status, x, y, orient = after[name]
            print(f"snr macros: {name} {master} {status} at {x} {y} {orient}, as before")
    for fault in faults:
        print(f"snr macros: FAIL {fault}")
    if faults:
        sys.exit(f"snr macros: {len(faults)} of {len(set(before) | set(after))} macros differ")
    print(f"snr macros: passed, {len(before)} macros unchanged")


if __name__ == "__main__":
    main()
