#!/usr/bin/env python3
"""Setup endpoints of a placed layout grouped by class."""

import argparse
import collections
import re
import sys

MACROS = re.compile(r"(?:^|\.)(pilot_ram\d|header_ram|out_ram\d?)\.u_macro/")


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "demod"


def classify(endpoint, startpoint, start_clock, end_clock, check):
    macro = MACROS.search(startpoint)
    if check == "recovery":
        return f"reset release, {end_clock}"
    if macro:
        return f"SRAM read, {macro.group(1)}"
    if MACROS.search(endpoint):
        return f"SRAM write and address, {MACROS.search(endpoint).group(1)}"
    if start_clock == "none" or "/" not in startpoint and "." not in startpoint:
        return f"input port to {end_clock}"
    if end_clock == "none" or "/" not in endpoint and "." not in endpoint:
        return f"output port from {start_clock}"
    if {start_clock, end_clock} == {"clk_cfg", "clk_core"}:
        return f"{start_clock} to {end_clock}"
    if start_clock != end_clock:
        return f"crossing {start_clock} to {end_clock}"
    return f"{end_clock} logic, {unit_of(endpoint)}"


def read_rows(path):
    rows = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"classes: unparsed line in {path}: {line.strip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"classes: no endpoint in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint list of the endpoints step")
    parser.add_argument("--compare", help="the same list of another layout, for a second column")
    parser.add_argument("--label", default="this layout")
    parser.add_argument("--compare-label", default="other layout")
    arguments = parser.parse_args()

    def gather(path):
        classes = collections.defaultdict(list)
        for endpoint, startpoint, start_clock, end_clock, slack, check, _ in read_rows(path):
            key = classify(endpoint, startpoint, start_clock, end_clock, check)
            classes[key].append(float(slack))
        return classes

    classes = gather(arguments.endpoints)
    other = gather(arguments.compare) if arguments.compare else {}
    print(f"classes: {sum(len(v) for v in classes.values())} endpoints in {len(classes)} classes", file=sys.stderr)
    header = ["Class", "Endpoints", "Failing", "Worst slack (ns)"]
    if arguments.compare:
        header.append(f"Worst slack, {arguments.compare_label} (ns)")
    rows = []
    for key in sorted(classes, key=lambda name: min(classes[name])):
        slacks = classes[key]
        row = [key, str(len(slacks)), str(sum(1 for slack in slacks if slack < 0)), f"{min(slacks):+.3f}"]
        if arguments.compare:
            row.append(f"{min(other[key]):+.3f}" if key in other else "none")
        rows.append(row)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
