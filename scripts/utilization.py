#!/usr/bin/env python3
# Utilization at synthesis and on the routed layout

import argparse
import re
import sys

LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_")


def read_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"\bCLASS\s+BLOCK\b", match.group(2)) is not None
            if size:
                sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), block)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise ValueError("no cell sizes in the LEF files")
    return sizes, sites


def read_core(def_path, sites):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError(f"no UNITS in {def_path}")
    dbu = float(units.group(1))
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    rows = 0
    pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for match in re.finditer(pattern, text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count_x) * max(int(step_x) / dbu, width))
        y1 = max(y1, y + int(count_y) * max(int(step_y) / dbu, height))
        rows += 1
    if rows == 0:
        raise ValueError(f"no ROW in {def_path}")
    return (x1 - x0) * (y1 - y0), text


def count_area(masters, sizes, where):
    cell_area = macro_area = 0.0
    cells = macros = 0
    missing = set()
    for master in masters:
        if master.startswith(LEFT_OUT):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area, block = sizes[master]
        if block:
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    if missing:
        raise ValueError(f"{where}: no size for {sorted(missing)[:5]}")
    return cells, cell_area, macros, macro_area


def report(stage, core_area, counts):
    cells, cell_area, macros, macro_area = counts
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: {stage:<9} {cells:7d} cells {cell_area:11.0f} um2, {macros} macros {macro_area:9.0f} um2, "
          f"core {core_area:9.0f} um2, {utilization:5.1f}%")
    return utilization


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--start", type=float, required=True, help="planned starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent either side of --start")
    args = parser.parse_args()

    sizes, sites = read_sizes(args.lef)
    failures = []

    # Synthesized cells over the core
    # The outline is fixed at the floorplan, so the routed layout's rows give
    # the core for both figures.
    core_area, text = read_core(args.routed_def, sites)
    netlist = open(args.netlist).read()
    masters = re.findall(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+\S+\s*\(", netlist, re.M)
    if not masters:
        raise ValueError(f"no cell instance in {args.netlist}")
    start = report("synthesis", core_area, count_area(masters, sizes, args.netlist))
    if abs(start - args.start) > args.tolerance:
        failures.append(f"synthesis utilization {start:.1f}% is not within {args.tolerance}% of {args.start}%")

    # Placed cells of the routed layout, without fill
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"no COMPONENTS in {args.routed_def}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    routed = report("routed", core_area, count_area(masters, sizes, args.routed_def))
    print(f"utilization: routing and repair added {routed - start:.1f} points")

    for failure in failures:
        print(f"utilization: FAIL {failure}")
    if failures:
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"utilization: FAIL {error}")
        sys.exit(1)
