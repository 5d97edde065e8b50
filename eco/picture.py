#!/usr/bin/env python3
# ECO placement picture

import argparse
import re
import struct
import zlib

import numpy

COLOURS = {
    "background": (16, 16, 24),
    "macro": (70, 70, 110),
    "start": (95, 95, 95),
    "new": (255, 60, 40),
    "flop": (255, 220, 0),
}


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


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="ECO cell lists (tsv)")
    parser.add_argument("--resolution", type=float, default=2.0, help="microns per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_file)
    new = {}
    for path in args.cells:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "added":
                    new[fields[1].replace("\\", "")] = fields[3]
    width = int(die[2] / args.resolution) + 1
    height = int(die[3] / args.resolution) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    # Draw start cells first, so that new cells lie on top
    drawn = 0
    for layer in ("start", "new"):
        for name, master, x, y, orient in components:
            if master.startswith("sg13g2_fill"):
                continue
            kind = new.get(name)
            if (kind is None) != (layer == "start"):
                continue
            cell_width, cell_height = sizes.get(master, (1.0, 1.0))
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            if master.startswith("RM_"):
                colour = COLOURS["macro"]
            elif kind is None:
                colour = COLOURS["start"]
            else:
                colour = COLOURS["flop" if kind == "flop" else "new"]
            left = int(x / args.resolution)
            bottom = int(y / args.resolution)
            right = max(left + 1, int((x + cell_width) / args.resolution))
            top = max(bottom + 1, int((y + cell_height) / args.resolution))
            if layer == "new":
                left, bottom, right, top = left - 1, bottom - 1, right + 1, top + 1
            image[max(bottom, 0):top, max(left, 0):right] = colour
            drawn += layer == "new"
    write_png(args.out, image)
    print(f"eco picture: {len(components)} cells, {drawn} new ones highlighted, wrote {args.out}")


if __name__ == "__main__":
    main()
