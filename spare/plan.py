#!/usr/bin/env python3
"""Spare cell plan of the routed block."""

import argparse
import csv
import json
import math
import re
import sys

import numpy

# Cells of one cluster, from those that the flow already uses
CLUSTER_MIX = [
    ("sg13g2_inv_1", 2),
    ("sg13g2_nand2_1", 1),
    ("sg13g2_nor2_1", 1),
    ("sg13g2_a21oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_xor2_1", 1),
    ("sg13g2_buf_8", 1),
    ("sg13g2_sdfrbp_1", 1),
]

# Extra flops of a focus cluster, for a fix that adds a register of a few bits
FOCUS_EXTRA = [("sg13g2_sdfrbp_1", 2)]

# Units where a late change is most likely, by register name
# The reset synchronizers and flush handshakes are a few flops each, spread
# along the edges, so those groups take a cluster within reach of each.
FOCUS_GROUPS = [
    ("csr", [r"u_csr\."], False),
    ("carrier_lock", [r"u_carrier_lock\."], False),
    ("carrier_loop", [r"u_carrier_loop\."], False),
    ("header_decoder", [r"u_frame_sync\.u_plsc_decoder\."], False),
    ("framer", [r"u_out_fifo\.u_framer\."], False),
    ("in_fifo_control", [r"u_in_fifo\.(?!storage)(?!u_\w+_flush)"], False),
    ("out_fifo_control", [r"u_out_fifo\.(?!u_framer)(?!u_\w+_flush)"], False),
    ("reset_synchronizers", [r"u_\w+_reset\."], True),
    ("in_fifo_flush", [r"u_in_fifo\.u_\w+_flush\."], True),
    ("out_fifo_flush", [r"u_out_fifo\.u_\w+_flush\."], True),
]

# Registers a focus cluster serves at most
FOCUS_REGISTERS = 300

# Share of the distance that the grid keeps for the cells of a cluster, which
# land on free sites around its centre
LEGALIZE_ALLOWANCE_UM = 12.0

# Spare kinds that are registers
FLOP_KINDS = ["sg13g2_sdfrbp_1"]

# Spares that placement may add where a kind is out of reach
MOST_FILL_SPARES = 400

# A grid point this near a cell stays where it is
ROW_SNAP_UM = 10.0

# Units smaller than this do not set the distance
UNIT_MINIMUM = 50

# Detour of a changed path
# The unit's drive-1 NAND2 keeps its own net (two gate loads and 40 um of
# wire) and also drives the wire to the cluster, whose NAND2 drives the wire
# back to the sink, one gate load. Input slew of the driver. The delay takes
# the sign-off's 5% late derate.
DETOUR_CELL = "sg13g2_nand2_1"
DETOUR_SLEW_NS = 0.15
DRIVER_LOADS = 2
DRIVER_WIRE_UM = 40.0
LATE_DERATE = 1.05
WIRE_RESISTANCE_KOHM_UM = 2.07259e-3
WIRE_CAPACITANCE_PF_UM = 1.73072e-4 * 1.12

FILL_PATTERN = re.compile(r"sg13g2_(fill|decap)_\d+$")


def log(text):
    print(f"spare plan: {text}", flush=True)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def liberty_cell(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"spare plan: no cell {name} in the Liberty file")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def liberty_table(cell, pin, kind):
    pattern = (r'related_pin : "%s";.*?%s \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*'
               r'index_2 \("([^"]+)"\);\s*values \((.*?)\);') % (pin, kind)
    match = re.search(pattern, cell, re.S)
    if not match:
        sys.exit(f"spare plan: no {kind} table from pin {pin}")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    values = [[float(value) for value in row.split(",")]
              for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, values


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(slews, slew)
    column = bracket(loads, load)
    row_part = (slew - slews[row]) / (slews[row + 1] - slews[row])
    column_part = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (values[row][column] * (1 - row_part) * (1 - column_part)
            + values[row + 1][column] * row_part * (1 - column_part)
            + values[row][column + 1] * (1 - row_part) * column_part
            + values[row + 1][column + 1] * row_part * column_part)


class Gate:
    def __init__(self, liberty_path, name):
        text = open(liberty_path).read()
        cell = liberty_cell(text, name)
        self.tables = {kind: liberty_table(cell, "A", kind)
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        match = re.search(r"pin \(A\) \{.*?capacitance : ([0-9.]+);", cell, re.S)
        self.input_pf = float(match.group(1))

    def delay(self, slew, load):
        delay = max(lookup(self.tables["cell_rise"], slew, load), lookup(self.tables["cell_fall"], slew, load))
        out_slew = max(lookup(self.tables["rise_transition"], slew, load),
                       lookup(self.tables["fall_transition"], slew, load))
        return delay, out_slew


def detour_ns(gate, distance):
    """Added delay of a detour to a cluster at this distance and back."""
    wire_pf = WIRE_CAPACITANCE_PF_UM * distance
    wire_ns = (0.5 * WIRE_RESISTANCE_KOHM_UM * WIRE_CAPACITANCE_PF_UM * distance * distance
               + WIRE_RESISTANCE_KOHM_UM * distance * gate.input_pf)
    own_pf = DRIVER_LOADS * gate.input_pf + WIRE_CAPACITANCE_PF_UM * DRIVER_WIRE_UM
    before, before_slew = gate.delay(DETOUR_SLEW_NS, own_pf)
    driver, driver_slew = gate.delay(DETOUR_SLEW_NS, own_pf + wire_pf + gate.input_pf)
    spare, spare_slew = gate.delay(driver_slew, wire_pf + gate.input_pf)
    sink_before, _ = gate.delay(before_slew, gate.input_pf)
    sink_after, _ = gate.delay(spare_slew, gate.input_pf)
    added = (driver - before) + wire_ns + spare + wire_ns + (sink_after - sink_before)
    return LATE_DERATE * added


def reach_um(gate, budget_ns):
    low, high = 0.0, 5000.0
    if detour_ns(gate, high) <= budget_ns:
        return high
    for _ in range(60):
        middle = (low + high) / 2
        if detour_ns(gate, middle) <= budget_ns:
            low = middle
        else:
            high = middle
    return low


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centres_within(points, radius, count):
    """At least count farthest-point centres, and more while a point lies beyond the radius."""
    ordered = sorted(points)
    centres = [ordered[len(ordered) // 2]]
    while True:
        nearest = [min(manhattan(point, centre) for centre in centres) for point in points]
        farthest = max(range(len(points)), key=lambda index: nearest[index])
        if len(centres) >= count and nearest[farthest] <= radius or len(centres) >= len(points):
            break
        centres.append(points[farthest])
    members = [[] for _ in centres]
    for point in points:
        members[min(range(len(centres)), key=lambda index: manhattan(point, centres[index]))].append(point)
    return centres, members


class FreeRows:
    """Free runs of sites in the rows, in database units, from the survey."""

    def __init__(self, rows, cells, units, regions=()):
        self.units = units
        self.rows = []
        occupied = {}
        for cell in cells:
            left = round((float(cell["x"]) - float(cell["width"]) / 2) * units)
            bottom = round((float(cell["y"]) - float(cell["height"]) / 2) * units)
            occupied.setdefault(bottom, []).append((left, left + round(float(cell["width"]) * units)))
        self.row_height = round(float(rows[0]["y1"]) * units) - round(float(rows[0]["y0"]) * units)
        for row in rows:
            x0, y0, x1 = (round(float(row[key]) * units) for key in ("x0", "y0", "x1"))
            site = round(float(row["site_width"]) * units)
            stretches = []
            start = x0
            for left, right in sorted(occupied.get(y0, [])):
                if right <= x0 or left >= x1:
                    continue
                if left > start:
                    stretches.append([start, left])
                start = max(start, right)
            if x1 > start:
                stretches.append([start, x1])

            # Split runs at the edges of a region, which no cell may straddle
            # A row that a region's top or bottom edge crosses loses the
            # region's width, since a cell there lies half inside it.
            for region in regions:
                rx0, ry0, rx1, ry1 = (round(float(region[key]) * units) for key in ("x0", "y0", "x1", "y1"))
                if any(y0 < edge < y0 + self.row_height for edge in (ry0, ry1)):
                    stretches = [part for begin, finish in stretches
                                 for part in ([begin, min(finish, rx0)], [max(begin, rx1), finish])
                                 if part[1] > part[0]]
                    continue
                if ry0 < y0 + 1 and ry1 > y0:
                    split = []
                    for begin, finish in stretches:
                        cuts = [edge for edge in (rx0, rx1) if begin < edge < finish]
                        edges = [begin] + cuts + [finish]
                        split += [[edges[i], edges[i + 1]] for i in range(len(edges) - 1)]
                    stretches = split
            self.rows.append({"x0": x0, "y0": y0, "site": site, "stretches": stretches})

    def take_nearest(self, x, y, width):
        """Take the free run nearest a point that holds a width; return its left edge and row."""
        best = None
        best_cost = math.inf
        for row in sorted(self.rows, key=lambda row: abs(row["y0"] + self.row_height / 2 - y)):
            row_distance = abs(row["y0"] + self.row_height / 2 - y)
            if row_distance >= best_cost:
                break
            for index, (start, end) in enumerate(row["stretches"]):
                if end - start < width:
                    continue
                left = min(max(x - width / 2, start), end - width)
                left = row["x0"] + math.ceil((left - row["x0"]) / row["site"]) * row["site"]
                if left + width > end:
                    continue
                cost = abs(left + width / 2 - x) + row_distance
                if cost < best_cost:
                    best_cost = cost
                    best = (row, index, left)
        if best is None:
            sys.exit(f"spare plan: no free run of {width / self.units} um near ({x / self.units}, {y / self.units})")
        row, index, left = best
        start, end = row["stretches"][index]
        row["stretches"][index:index + 1] = [part for part in ([start, left], [left + width, end]) if part[1] > part[0]]
        return left, row["y0"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--survey", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the plan")
    parser.add_argument("--distance", type=int,
                        help="grid distance in um in place of the one that the slack gives")
    arguments = parser.parse_args()

    cells = read_tsv(f"{arguments.survey}/cells.tsv")
    endpoints = read_tsv(f"{arguments.survey}/endpoints.tsv")
    if not cells or not endpoints:
        sys.exit("spare plan: the survey is empty")
    standard = [cell for cell in cells if not FILL_PATTERN.match(cell["master"])]
    log(f"{len(standard)} placed standard cells, {len(endpoints)} registers with setup slack")

    # Reach of a detour in each unit
    gate = Gate(arguments.liberty, DETOUR_CELL)
    units = {}
    for endpoint in endpoints:
        units.setdefault(endpoint["unit"] or "demod", []).append(float(endpoint["slack_ns"]))
    unit_rows = []
    for unit, slacks in sorted(units.items()):
        tenth = percentile(slacks, 0.1)
        reach = reach_um(gate, tenth / 2)
        unit_rows.append({"unit": unit, "registers": len(slacks), "slack_p10_ns": round(tenth, 3),
                          "budget_ns": round(tenth / 2, 3), "reach_um": round(reach, 1)})
    binding = min((row for row in unit_rows if row["registers"] >= UNIT_MINIMUM), key=lambda row: row["reach_um"])
    distance = math.floor(binding["reach_um"])
    log(f"distance {distance} um, set by {binding['unit']} (tenth percentile of setup slack "
        f"{binding['slack_p10_ns']:.3f} ns, detour budget {binding['budget_ns']:.3f} ns)")
    if arguments.distance is not None:
        if arguments.distance <= LEGALIZE_ALLOWANCE_UM:
            sys.exit(f"spare plan: a distance of {arguments.distance} um leaves no room to legalize")
        distance = arguments.distance
        log(f"distance {distance} um as given, in place of the slack's")

    # Focus clusters
    # Each group takes one cluster for every 300 of its registers, or part of
    # that, at centres spread over its registers.
    registers = [cell for cell in standard if cell["register"] == "1"]
    clusters = []
    for group_name, patterns, within_reach in FOCUS_GROUPS:
        expressions = [re.compile(pattern) for pattern in patterns]
        points = [(float(cell["x"]), float(cell["y"])) for cell in registers
                  if any(expression.match(cell["name"].replace("\\", "")) for expression in expressions)]
        if not points:
            sys.exit(f"spare plan: focus group {group_name} matches no register")
        radius = distance - LEGALIZE_ALLOWANCE_UM if within_reach else math.inf
        centres, members = centres_within(points, radius, math.ceil(len(points) / FOCUS_REGISTERS))
        count = len(centres)
        farthest = max(manhattan(point, centres[index]) for index, group in enumerate(members) for point in group)
        for index, centre in enumerate(centres):
            clusters.append({"name": f"spare_{group_name}_{index}", "kind": "focus", "group": group_name,
                             "x": round(centre[0], 2), "y": round(centre[1], 2), "registers": len(members[index])})
        log(f"focus {group_name}: {len(points)} registers, {count} clusters, farthest {farthest:.0f} um")

    # Grid clusters
    # A staggered grid of rows one distance apart, with points two distances
    # apart along a row and offset by one in alternate rows, leaves no point
    # farther than the distance from its nearest grid point (Manhattan). A
    # point is kept only if a standard cell within reach is not yet served,
    # and one that falls in a macro or halo moves to the nearest cell. Gaps
    # left by those moves get a cluster at the cell that serves most of them.
    # The grid's phase that needs the fewest clusters is kept.
    core = next(row for row in read_tsv(f"{arguments.survey}/blockages.tsv") if row["kind"] == "core")
    x0, y0, x1, y1 = (float(core[key]) for key in ("x0", "y0", "x1", "y1"))
    positions = numpy.array([(float(cell["x"]), float(cell["y"])) for cell in standard])
    planned = distance - LEGALIZE_ALLOWANCE_UM
    focus_centres = [(cluster["x"], cluster["y"]) for cluster in clusters]

    def reach(centre):
        return numpy.abs(positions[:, 0] - centre[0]) + numpy.abs(positions[:, 1] - centre[1])

    def grid_plan(phase_x, phase_y):
        served = numpy.zeros(len(positions), dtype=bool)
        for centre in focus_centres:
            served |= reach(centre) <= planned
        grid, gaps = [], []
        row_index = 0
        y = y0 + phase_y
        while y < y1 + planned:
            x = x0 + phase_x - 2 * planned + (planned if row_index % 2 else 0.0)
            while x < x1 + planned:
                lengths = reach((x, y))
                if numpy.any((lengths <= planned) & ~served):
                    nearest = int(numpy.argmin(lengths))
                    anchor = (x, y) if lengths[nearest] <= ROW_SNAP_UM else tuple(positions[nearest])
                    grid.append(anchor)
                    served |= reach(anchor) <= planned
                x += 2 * planned
            y += planned
            row_index += 1
        while not numpy.all(served):
            left = positions[~served]
            keys = numpy.floor(left / (planned / 4)).astype(int)
            _, first = numpy.unique(keys, axis=0, return_index=True)
            candidates = left[numpy.sort(first)]
            counts = [int(numpy.sum(numpy.abs(left[:, 0] - c[0]) + numpy.abs(left[:, 1] - c[1]) <= planned))
                      for c in candidates]
            best = tuple(candidates[int(numpy.argmax(counts))])
            gaps.append(best)
            served |= reach(best) <= planned
        return grid, gaps

    best_plan = None
    for phase_x in numpy.arange(0.0, 2 * planned, planned / 4):
        for phase_y in numpy.arange(0.0, planned, planned / 4):
            grid, gaps = grid_plan(phase_x, phase_y)
            if best_plan is None or len(grid) + len(gaps) < len(best_plan[2]) + len(best_plan[3]):
                best_plan = (phase_x, phase_y, grid, gaps)
    phase_x, phase_y, grid, gaps = best_plan
    for index, anchor in enumerate(grid):
        clusters.append({"name": f"spare_grid_{index}", "kind": "grid", "group": "grid",
                         "x": round(float(anchor[0]), 2), "y": round(float(anchor[1]), 2), "registers": 0})
    for index, anchor in enumerate(gaps):
        clusters.append({"name": f"spare_gap_{index}", "kind": "gap", "group": "grid",
                         "x": round(float(anchor[0]), 2), "y": round(float(anchor[1]), 2), "registers": 0})
    log(f"grid: {len(grid)} clusters, rows {planned:.0f} um apart, points {2 * planned:.0f} um apart, "
        f"phase {phase_x:.0f} um and {phase_y:.0f} um; {len(gaps)} gap clusters")
    # Place the clusters on the free sites of the rows
    # Each cell, the widest first, takes the free run nearest the cluster's
    # centre. In a crowded spot a wide cell may land far from it, so every
    # standard cell must then lie within the distance of a spare of each kind.
    # Where one does not, a spare of the kind missing most goes to the free
    # run nearest the cell that it serves most of, until none is missing.
    units = 1000
    widths = {cell["master"]: round(float(cell["width"]) * units) for cell in cells}
    regions = [row for row in read_tsv(f"{arguments.survey}/blockages.tsv") if row["kind"] == "region"]
    free = FreeRows(read_tsv(f"{arguments.survey}/rows.tsv"), standard, units, regions)
    # A spare flop starts a new register stage rather than a detour in a path,
    # and an 18.24 um run of free sites lies up to 148 um from some cells of
    # the crowded middle, so the flops are placed with their clusters and
    # their reach is reported, not held to the distance.
    every_kind = sorted({master for master, _ in CLUSTER_MIX + FOCUS_EXTRA})
    kinds = [master for master in every_kind if master not in FLOP_KINDS]
    nearest = {master: numpy.full(len(positions), numpy.inf) for master in every_kind}
    placed = []

    def place_cell(cluster_name, master, x, y):
        left, bottom = free.take_nearest(x * units, y * units, widths[master])
        placed.append((cluster_name, master, left / units, bottom / units))
        centre = ((left + widths[master] / 2) / units, (bottom + free.row_height / 2) / units)
        nearest[master] = numpy.minimum(nearest[master], reach(centre))
        return centre

    for cluster in clusters:
        mix = CLUSTER_MIX + (FOCUS_EXTRA if cluster["kind"] == "focus" else [])
        masters = sorted((master for master, count in mix for _ in range(count)), key=lambda m: -widths[m])
        for master in masters:
            place_cell(cluster["name"], master, cluster["x"], cluster["y"])
    extra = 0
    while True:
        missing = {master: nearest[master] > distance for master in kinds}
        master = max(kinds, key=lambda kind: int(numpy.sum(missing[kind])))
        if not numpy.any(missing[master]):
            break
        if extra >= MOST_FILL_SPARES:
            sys.exit(f"spare plan: {int(numpy.sum(missing[master]))} cells still out of reach of a {master} "
                     f"after {extra} more spares")
        left = positions[missing[master]]
        keys = numpy.floor(left / (planned / 4)).astype(int)
        _, first = numpy.unique(keys, axis=0, return_index=True)
        candidates = left[numpy.sort(first)]
        counts = [int(numpy.sum(numpy.abs(left[:, 0] - c[0]) + numpy.abs(left[:, 1] - c[1]) <= planned))
                  for c in candidates]
        best = candidates[int(numpy.argmax(counts))]
        cluster = {"name": f"spare_fill_{extra}", "kind": "fill", "group": "grid",
                   "x": round(float(best[0]), 2), "y": round(float(best[1]), 2), "registers": 0, "cells": [master]}
        clusters.append(cluster)
        place_cell(cluster["name"], master, cluster["x"], cluster["y"])
        extra += 1
    log(f"placed: {extra} more spares where a kind was out of reach")
    farthest = float(numpy.max(numpy.max(numpy.array([nearest[master] for master in kinds]), axis=0)))
    flop_reach = float(numpy.max(numpy.max(numpy.array([nearest[master] for master in FLOP_KINDS]), axis=0)))
    log(f"farthest standard cell {farthest:.1f} um from a spare gate of each kind, {flop_reach:.1f} um from a spare flop")


    cluster_cells = sum(count for _, count in CLUSTER_MIX)
    focus_count = sum(1 for cluster in clusters if cluster["kind"] == "focus")
    spare_count = len(placed)
    log(f"{len(clusters) - extra} clusters of {cluster_cells} spare cells, {focus_count} of them with "
        f"{sum(count for _, count in FOCUS_EXTRA)} more flops, and {extra} single spares: {spare_count} spares, "
        f"{100.0 * spare_count / len(standard):.2f}% of the placed cells")

    plan = {
        "distance_um": distance,
        "planned_um": planned,
        "binding_unit": binding["unit"],
        "detour_cell": DETOUR_CELL,
        "mix": [{"master": master, "count": count} for master, count in CLUSTER_MIX],
        "units": unit_rows,
        "clusters": clusters,
        "placed_cells": len(standard),
        "planned_farthest_um": round(farthest, 1),
        "planned_flop_reach_um": round(flop_reach, 1),
    }
    with open(arguments.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    clusters_path = arguments.out.rsplit(".", 1)[0] + "_clusters.tsv"
    with open(clusters_path, "w") as handle:
        handle.write("# Spare clusters and their cells, written by spare/plan.py\n")
        for cluster in clusters:
            mix = CLUSTER_MIX + (FOCUS_EXTRA if cluster["kind"] == "focus" else [])
            cells = " ".join(master for master, count in mix for _ in range(count))
            handle.write(f"{cluster['name']}\t{cluster['kind']}\t{cluster['x']:.2f}\t{cluster['y']:.2f}\t{cells}\n")
    cells_path = arguments.out.rsplit(".", 1)[0] + "_cells.tsv"
    with open(cells_path, "w") as handle:
        handle.write("# Spare cells on free sites, written by spare/plan.py: cluster, master, left and bottom (um)\n")
        for cluster_name, master, left, bottom in placed:
            handle.write(f"{cluster_name}\t{master}\t{left:.3f}\t{bottom:.3f}\n")
    log(f"wrote {arguments.out}, {clusters_path} and {cells_path}")
    if arguments.table:
        write_table(arguments.table, unit_rows, clusters, binding)


def write_table(path, unit_rows, clusters, binding):
    lines = [
        ".. Generated by spare/plan.py (make spare-plan-table) from release 1.2's routed database",
        "",
        ".. list-table:: Setup slack by unit and the reach of a detour, slow corner",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Registers",
        "     - Tenth percentile of setup slack (ns)",
        "     - Detour budget (ns)",
        "     - Reach (um)",
    ]
    for row in sorted(unit_rows, key=lambda row: row["reach_um"]):
        if row["registers"] < UNIT_MINIMUM:
            continue
        name = f"``{row['unit']}``" + (" (sets the distance)" if row is binding else "")
        lines += [f"   * - {name}", f"     - {row['registers']:,}", f"     - {row['slack_p10_ns']:.3f}",
                  f"     - {row['budget_ns']:.3f}", f"     - {math.floor(row['reach_um']):,}"]
    lines += [
        "",
        ".. list-table:: Spare clusters",
        "   :header-rows: 1",
        "",
        "   * - Where",
        "     - Clusters",
    ]
    counts = {}
    for cluster in clusters:
        key = cluster["group"] if cluster["kind"] == "focus" else {
            "grid": "grid", "gap": "gaps in the grid", "fill": "single spares where a kind was out of reach"}[cluster["kind"]]
        counts[key] = counts.get(key, 0) + 1
    for key, count in counts.items():
        label = key if key in ("grid", "gaps in the grid", "single spares where a kind was out of reach") \
            else f"focus: {key.replace('_', ' ')}"
        lines += [f"   * - {label}", f"     - {count}"]
    singles = sum(1 for cluster in clusters if cluster["kind"] == "fill")
    lines += [f"   * - clusters in all", f"     - {len(clusters) - singles}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log(f"wrote {path}")


if __name__ == "__main__":
    main()
