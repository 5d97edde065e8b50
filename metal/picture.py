#!/usr/bin/env python3
# Picture of a metal-only change beside its start

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from picture import read_components, read_sizes, write_png  # noqa: E402

COLOURS = {
    "background": (16, 16, 24),
    "macro": (70, 70, 110),
    "cell": (80, 80, 80),
    "spare": (40, 90, 60),
    "used": (255, 60, 40),
    "flop": (255, 220, 0),
    "wire": (60, 220, 255),
    "frame": (200, 200, 200),
}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d) (?:\S+ )?\( (\S+) (\S+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?")


def read_wires(path, names):
    units = 1000.0
    wires = []
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            if net not in names:
                continue
            for match in SEGMENT.finditer(text):
                x0, y0 = float(match.group(2)), float(match.group(3))
                x1 = x0 if match.group(4) in (None, "*") else float(match.group(4))
                y1 = y0 if match.group(5) in (None, "*") else float(match.group(5))
                wires.append((x0 / units, y0 / units, x1 / units, y1 / units))
    return wires


def draw(def_path, sizes, box, resolution, used, spares, wires):
    _, components = read_components(def_path)
    width = int((box[2] - box[0]) / resolution) + 1
    height = int((box[3] - box[1]) / resolution) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = int((x0 - box[0]) / resolution) - grow
        bottom = int((y0 - box[1]) / resolution) - grow
        right = max(left + 1, int((x1 - box[0]) / resolution) + grow)
        top = max(bottom + 1, int((y1 - box[1]) / resolution) + grow)
        image[max(bottom, 0):max(top, 0), max(left, 0):max(right, 0)] = colour

    # Cells, then spares, then the used spares and the new wires on top
    for layer in ("cell", "spare", "used"):
        for name, master, x, y, orient in components:
            if master.startswith("sg13g2_fill") or x > box[2] or y > box[3]:
                continue
            kind = "used" if name in used else "spare" if name in spares else "cell"
            if kind != layer:
                continue
            cell_width, cell_height = sizes.get(master, (1.0, 1.0))
            if x + cell_width < box[0] or y + cell_height < box[1]:
                continue
            if master.startswith("RM_"):
                colour = COLOURS["macro"]
            elif kind == "used":
                colour = COLOURS["flop" if "dfrbp" in master else "used"]
            else:
                colour = COLOURS[kind]
            fill(x, y, x + cell_width, y + cell_height, colour, 1 if kind == "used" else 0)
    for x0, y0, x1, y1 in wires:
        fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), COLOURS["wire"])
    return image, len(wires)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="start DEF")
    parser.add_argument("--after", required=True, help="changed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="spares that the change uses (tsv)")
    parser.add_argument("--spares", required=True, help="spare list of the start")
    parser.add_argument("--nets", required=True, help="nets that the change joins or cuts")
    parser.add_argument("--resolution", type=float, default=0.5, help="microns per pixel")
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = {line.split("\t")[1] for line in open(args.used) if line.startswith("added")}
    spares = {line.split("\t")[1] for line in open(args.spares) if line.startswith("spare")}
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    if not used or not names:
        sys.exit("metal picture: no used spare or no net of the change")

    # Frame the used spares and the working cells that the change joins
    _, components = read_components(args.after)
    places = [(x, y) for name, master, x, y, orient in components if name in used]
    box = [min(x for x, _ in places) - args.margin, min(y for _, y in places) - args.margin,
           max(x for x, _ in places) + args.margin, max(y for _, y in places) + args.margin]
    # Only the wiring that the change adds is drawn
    added = sorted(set(read_wires(args.after, names)) - set(read_wires(args.before, names)))
    before, _ = draw(args.before, sizes, box, args.resolution, set(), spares, [])
    after, segments = draw(args.after, sizes, box, args.resolution, used, spares, added)
    if segments == 0:
        sys.exit("metal picture: the changed DEF holds no wire of the change's nets")
    gap = numpy.zeros((before.shape[0], 8, 3), dtype=numpy.uint8)
    gap[:, :] = COLOURS["frame"]
    image = numpy.concatenate([before, gap, after], axis=1)
    write_png(args.out, image)
    print(f"metal picture: {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um, {len(used)} used spares, "
          f"{segments} new wire segments on {len(names)} nets, wrote {args.out}")


if __name__ == "__main__":
    main()
