"""Flat netlist, Liberty and sign-off power inputs of the power tables"""

import csv
import gzip
import re
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} not found")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} of a flat netlist."""
    instances = {}
    with open_text(path) as handle:
        statement = None
        for line in handle:
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                statement = line
            else:
                statement += line
            if ";" not in line:
                continue
            match = INSTANCE.match(statement)
            statement_text = statement
            statement = None
            if not match:
                continue
            cell, name = match.group(1), plain(match.group(2).strip())
            pins = {}
            for pin, net in CONNECTION.findall(statement_text[match.start(3):]):
                if net:
                    pins[pin] = plain(net.strip())
            instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instance read")
    return instances


# Liberty
def liberty_cells(path):
    """Returns {cell: text} of a Liberty file."""
    with open_text(path) as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    if not cells:
        raise InputError(f"{path}: no cell read")
    return cells


def pin_blocks(cell_text):
    """Returns {pin: text}, with buses split into their pin groups."""
    # Skip the scan view of a scan flop, whose pins carry no power tables
    cell_text = cell_text.split("test_cell")[0]
    blocks = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)', cell_text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(cell_text)
        blocks[name] = cell_text[start:end]
    return blocks


def pin_directions(cells):
    directions = {}
    for cell, text in cells.items():
        for pin, block in pin_blocks(text).items():
            match = re.search(r"direction\s*:\s*\"?(\w+)", block)
            if match:
                directions[(cell, re.sub(r"\[.*", "", pin))] = match.group(1)
    return directions


def cell_area(cell_text):
    match = re.search(r"\barea\s*:\s*([\d.]+)", cell_text)
    if not match:
        raise InputError("cell without area")
    return float(match.group(1))


def table_values(group_text, kind):
    """First row of a rise_power or fall_power table, with its index."""
    match = re.search(kind + r"_power\s*\(\s*\"?\w*\"?\s*\)\s*\{(.*?)\}", group_text, re.S)
    if not match:
        return None, None
    body = match.group(1)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', body) or re.search(r"values\s*\(\s*([\d.eE+-]+)\s*\)", body)
    if not values:
        raise InputError(f"unreadable {kind}_power table")
    numbers = [float(value) for value in values.group(1).split(",")]
    slews = [float(value) for value in index.group(1).split(",")] if index else None
    return slews, numbers


def interpolate(slews, values, slew):
    if slews is None or len(values) == 1:
        return values[0]
    if slew <= slews[0]:
        return values[0]
    for k in range(1, len(slews)):
        if slew <= slews[k]:
            share = (slew - slews[k - 1]) / (slews[k] - slews[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


def internal_power_groups(pin_text):
    """Returns [(when or None, rise table, fall table)] of one pin."""
    groups = []
    for part in re.split(r"internal_power\s*\(\s*\)", pin_text)[1:]:
        head = re.split(r"(?:rise|fall)_power", part)[0]
        when = re.search(r'when\s*:\s*"([^"]*)"', head)
        rise = table_values(part, "rise")
        fall = table_values(part, "fall")
        groups.append((when.group(1).strip() if when else None, rise, fall))
    return groups


# Sign-off power run
def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise InputError(f"{path}: columns {sorted(needed)} expected")
        for line, row in enumerate(reader, start=2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                raise InputError(f"{path}:{line}: unreadable power figures")
            rows[row["instance"]] = (row["cell"], *values)
    return rows


def read_groups(path):
    """Sequential and clock group members and the clocks of the sign-off's group listing."""
    groups = defaultdict(set)
    clocks = {}
    finished = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("GROUP ") and len(words) == 3:
                groups[words[1]].add(words[2])
            elif line.startswith("CLOCK ") and len(words) == 4:
                clocks[words[1]] = float(words[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not groups["sequential"] or not groups["clock"] or not clocks:
        raise InputError(f"{path}: incomplete group listing")
    return groups, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path, wanted):
    """Toggle density of the pins or nets for which wanted(name) holds."""
    densities = {}
    with open_text(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if wanted(name):
                densities[name] = float(match.group(2))
    if not densities:
        raise InputError(f"{path}: no activity read")
    return densities
