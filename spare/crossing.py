#!/usr/bin/env python3
"""Routed nets whose Metal1 or Metal2 wiring crosses a cell that the spare ECO adds."""

import argparse
import re
import sys

BUCKET = 20000
WIRE = re.compile(r"(Metal1|Metal2) \( (\d+) (\d+) (?:\d+ )?\)(?: \( (\S+) (\S+) (?:\d+ )?\))?")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_added(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "added":
                    names.add(fields[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="lists of added cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    names = read_added(arguments.cells)
    units = 1000
    boxes = {}
    section = None
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.strip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in names:
                    match = PLACED.search(line)
                    if not match:
                        sys.exit(f"spare crossing: {name} is not placed on its component line")
                    width, height = sizes[words[2]]
                    x, y = int(match.group(1)), int(match.group(2))
                    box = (x, y, x + round(width * units), y + round(height * units))
                    for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                        for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                            boxes.setdefault((column, row), []).append(box)
    placed = sum(len(value) for value in boxes.values())
    if not names or not placed:
        sys.exit("spare crossing: no added cell was found in the layout")

    def crosses(x0, y0, x1, y1):
        x0, x1 = min(x0, x1), max(x0, x1)
        y0, y1 = min(y0, y1), max(y0, y1)
        for column in range(x0 // BUCKET, x1 // BUCKET + 1):
            for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                for box in boxes.get((column, row), []):
                    if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                        return True
        return False

    crossing = set()
    net = None
    with open(arguments.def_file) as handle:
        section = None
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section != "nets":
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = WIRE.search(text)
            if not match or net in crossing:
                continue
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) in (None, "*") else int(match.group(4))
            y1 = y0 if match.group(5) in (None, "*") else int(match.group(5))
            if crosses(x0, y0, x1, y1):
                crossing.add(net)
    with open(arguments.out, "w") as handle:
        handle.write("# Routed nets whose Metal1 or Metal2 wiring crosses an added cell, written by spare/crossing.py\n")
        handle.write("".join(f"{name}\n" for name in sorted(crossing)))
    print(f"spare crossing: {len(names)} added cells, {len(crossing)} routed nets cross them; wrote {arguments.out}")


if __name__ == "__main__":
    main()
