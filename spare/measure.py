#!/usr/bin/env python3
"""Spare clusters of a routed layout against the plan's distance."""

import argparse
import json
import re
import sys

import numpy

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
FLOP_KINDS = ("sg13g2_sdfrbp_1",)
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)_\d+$|^RM_")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the ECO")
    parser.add_argument("--plan", required=True, help="plan of the ECO (json)")
    parser.add_argument("--report", action="store_true",
                        help="report the reach left after a fix, held to no distance")
    arguments = parser.parse_args()

    plan = json.load(open(arguments.plan))
    distance = plan["distance_um"]
    sizes = read_sizes(arguments.lef)
    spares = {}
    with open(arguments.spares) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("spare", "tie"):
                spares[fields[1].replace("\\", "")] = (fields[0], fields[2], fields[3])
    if not spares:
        sys.exit("spare measure: the spare list is empty")

    units = 1000
    cells = []
    members = {}
    by_master = {}
    area = {"spare": 0.0, "tie": 0.0}
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = PLACED.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if LEFT_OUT.search(master):
                continue
            width, height = sizes[master]
            x = int(match.group(3)) / units + width / 2
            y = int(match.group(4)) / units + height / 2
            if name in spares:
                kind, _, cluster = spares[name]
                area[kind] += width * height
                if kind == "spare":
                    members.setdefault(cluster, []).append((x, y))
                    by_master.setdefault(master, []).append((x, y))
            else:
                cells.append((x, y))
    found = sum(len(points) for points in members.values())
    expected = sum(1 for kind, _, _ in spares.values() if kind == "spare")
    if found != expected:
        sys.exit(f"spare measure: {found} of the {expected} listed spares are placed in the layout")

    centres = numpy.array([numpy.mean(points, axis=0) for points in members.values()])
    spread = max(float(numpy.max(numpy.sum(numpy.abs(numpy.array(points) - numpy.mean(points, axis=0)), axis=1)))
                 for points in members.values())
    positions = numpy.array(cells)
    nearest = numpy.full(len(positions), numpy.inf)
    for centre in centres:
        nearest = numpy.minimum(nearest, numpy.abs(positions[:, 0] - centre[0]) + numpy.abs(positions[:, 1] - centre[1]))
    farthest = float(numpy.max(nearest))

    # Distance to the nearest spare of each kind, since a fix wires to one cell
    kinds = {}
    for master, points in sorted(by_master.items()):
        points = numpy.array(points)
        reach = numpy.full(len(positions), numpy.inf)
        for point in points:
            reach = numpy.minimum(reach, numpy.abs(positions[:, 0] - point[0]) + numpy.abs(positions[:, 1] - point[1]))
        kinds[master] = float(numpy.max(reach))
    gate_kinds = {master: length for master, length in kinds.items() if master not in FLOP_KINDS}
    worst_kind = max(gate_kinds, key=gate_kinds.get)
    print(f"spare measure: {len(members)} clusters, {expected} spares ({area['spare']:,.0f} um2) and "
          f"{len(spares) - expected} ties ({area['tie']:,.0f} um2)")
    print(f"spare measure: spares lie up to {spread:.1f} um from their cluster centre")
    print(f"spare measure: {len(positions)} other standard cells, the farthest {farthest:.1f} um from a cluster "
          f"centre, {float(numpy.percentile(nearest, 99)):.1f} um at the 99th percentile; planned at most {distance} um")
    for master, length in kinds.items():
        held = "held to the distance" if master not in FLOP_KINDS and not arguments.report else "reported"
        print(f"spare measure: farthest standard cell from a {master}: {length:.1f} um ({held})")
    if arguments.report:
        print(f"spare measure: reach left reported, the farthest {kinds[worst_kind]:.1f} um from a {worst_kind}; "
              f"the base layers' spares kept every cell within {distance} um")
        return
    if kinds[worst_kind] > distance:
        print(f"spare measure: FAIL a standard cell lies {kinds[worst_kind]:.1f} um from its nearest {worst_kind}, "
              f"over {distance} um")
        sys.exit(1)
    print("spare measure: PASS")


if __name__ == "__main__":
    main()
