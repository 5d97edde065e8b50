#!/usr/bin/env python3
# Supply feed points for the IR drop check

import argparse
import re
import sys

STRAP_PITCH = 150.0
FIRST_STRAP = 75.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("SPECIALNETS")
    if not units or not die or start < 0:
        print("feed points: the DEF lacks UNITS, DIEAREA or SPECIALNETS", file=sys.stderr)
        return 1
    dbu = float(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / dbu
    section = text[start:text.index("END SPECIALNETS", start)]

    # Place a feed point where each TopMetal1 stripe crosses a chip strap
    straps = []
    y = FIRST_STRAP
    while y < height:
        straps.append(y)
        y += STRAP_PITCH
    for net in ("VDD", "VSS"):
        body = re.search(r"- " + net + r"\b(.*?);", section, re.S)
        if body is None:
            print(f"feed points: no special net {net}", file=sys.stderr)
            return 1
        centres = set()
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body.group(1)):
            x0 = int(match.group(2))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            if x0 == x1:
                centres.add(x0 / dbu)
        if not centres:
            print(f"feed points: no TopMetal1 stripe on {net}", file=sys.stderr)
            return 1
        points = ", ".join(f'["TopMetal1", {x:.2f}, {y:.1f}]' for x in sorted(centres) for y in straps)
        print(f"sources.{net} = [{points}]")
        print(f"feed points: {net} has {len(centres)} stripes and {len(centres) * len(straps)} points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
