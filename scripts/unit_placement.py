#!/usr/bin/env python3
# Unit placement table

import argparse
import math
import os
import re
import sys

UNITS = ["in_fifo", "frame_sync", "equalizer", "pilot_phase", "carrier_loop", "out_fifo", "csr"]


class TableError(Exception):
    pass


def progress(text):
    print(f"unit placement: {text}", file=sys.stderr, flush=True)


def default_views():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist").split()
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [os.path.join(sram, f"{master}.lef")
                                                                    for master in masters]
    liberties = [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    return lefs, liberties


def read_macro_masters(paths):
    masters = set()
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters.add(name)
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    if not masters:
        raise TableError("no cell views in the LEF files")
    return blocks


def read_sequential_masters(paths):
    """Cells with a flip-flop, latch or integrated clock gate in their Liberty view."""
    sequential = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    group_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                elif cell and group_pattern.search(line):
                    sequential.add(cell)
    if not sequential:
        raise TableError("no flip-flop, latch or clock gate in the Liberty files")
    return sequential


def read_components(path):
    """Name, master and location of every placed component of a DEF."""
    components = []
    dbu = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) >= 4:
                    dbu = float(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name, master = statement[1], statement[2]
            location = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (float(statement[index + 2]), float(statement[index + 3]))
            statement = []
            if location is None:
                raise TableError(f"{name} is not placed in {path}")
            components.append((name.replace("\\", ""), master, location))
    if dbu is None or not inside:
        raise TableError(f"{path} has no UNITS or COMPONENTS section")
    if not components:
        raise TableError(f"{path} has no components")
    return [(name, master, (x / dbu, y / dbu)) for name, master, (x, y) in components]


def lower_percentile(values, share):
    ordered = sorted(values)
    return ordered[math.floor(share * (len(ordered) - 1))]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[middle]
    return (ordered[middle - 1] + ordered[middle]) / 2


def number(value):
    return f"{round(value):,}"


def unit_rows(components, units, named_masters):
    rows = []
    for unit in units:
        prefix = f"u_{unit}."
        points = [location for name, master, location in components
                  if name.startswith(prefix) and master in named_masters]
        if not points:
            raise TableError(f"no named cell of {unit}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        rows.append({
            "unit": unit,
            "cells": len(points),
            "median": (median(xs), median(ys)),
            "x_span": (lower_percentile(xs, 0.1), lower_percentile(xs, 0.9)),
            "y_span": (lower_percentile(ys, 0.1), lower_percentile(ys, 0.9)),
        })
        progress(f"{unit}: {len(points)} named cells")
    return rows


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Unit", "     - Named cells", "     - Median x, y (um)", "     - x span (um)", "     - y span (um)"]
    for row in rows:
        lines += [
            f"   * - ``{row['unit']}``",
            f"     - {number(row['cells'])}",
            f"     - {number(row['median'][0])}, {number(row['median'][1])}",
            f"     - {number(row['x_span'][0])} to {number(row['x_span'][1])}",
            f"     - {number(row['y_span'][0])} to {number(row['y_span'][1])}",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; default the flow's")
    parser.add_argument("--liberty", action="append", help="cell Liberty; default the flow's slow corner")
    parser.add_argument("--units", help="comma-separated unit instances without the u_ prefix")
    args = parser.parse_args()

    try:
        lefs, liberties = default_views() if not (args.lef and args.liberty) else ([], [])
        lefs = args.lef or lefs
        liberties = args.liberty or liberties
        units = args.units.split(",") if args.units else UNITS
        named_masters = read_macro_masters(lefs) | read_sequential_masters(liberties)
        progress(f"{len(named_masters)} register, clock gate and macro masters")
        components = read_components(args.def_file)
        progress(f"{len(components)} components in {args.def_file}")
        rows = unit_rows(components, units, named_masters)
    except (TableError, OSError, KeyError, ValueError, IndexError) as error:
        progress(f"cannot make the table: {type(error).__name__}: {error}")
        return 1
    print(list_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
