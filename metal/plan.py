#!/usr/bin/env python3
"""Metal-only change plan of release 2.1."""

import argparse
import collections
import random
import re
import sys

# Registers of the change, from the spare flops
# Domain, reset tree and the load that the flop takes in the RTL.
NEW_FLOPS = [
    ("clear_request", "clk_cfg", "u_cfg_crossing_reset_tree"),
    ("clear_again", "clk_cfg", "u_cfg_crossing_reset_tree"),
    ("clear_ack", "clk_core", "u_core_crossing_reset_tree"),
    ("locked_last", "clk_core", "u_core_crossing_reset_tree"),
    ("lock_lost", "clk_core", "u_core_crossing_reset_tree"),
]

# Gates of the change, each with its master and its pins
# A pin names an existing net by role, a new flop's Q or QN, or a new gate.
NEW_GATES = [
    ("read_id", "sg13g2_mux2_1", {"A0": "select_id", "A1": "read_bit0", "S": "select_id_n"}),
    ("read_status", "sg13g2_mux2_1", {"A0": "read_bit5", "A1": "lock_lost.Q", "S": "select_status"}),
    ("clear_term", "sg13g2_a21oi_1", {"A1": "clear_write", "A2": "write_data6", "B1": "clear_again.Q"}),
    ("clear_next", "sg13g2_a21oi_1", {"A1": "clear_term", "A2": "clear_request.QN", "B1": "clear_ack.Q"}),
    ("again_next", "sg13g2_a21oi_1", {"A1": "clear_request.QN", "A2": "clear_ack.QN", "B1": "clear_term"}),
    ("lock_clear", "sg13g2_nor2_1", {"A": "clear_request.QN", "B": "clear_ack.Q"}),
    ("no_fall", "sg13g2_nand2_1", {"A": "locked_last.Q", "B": "locked.QN"}),
    ("lost_next", "sg13g2_o21ai_1", {"A1": "lock_lost.QN", "A2": "lock_clear", "B1": "no_fall"}),
]

# Hold of the request into its acknowledge
# The first routed run missed it by 10 ps at the fast corner, where the
# request's clk_cfg leaf runs 0.24 ns ahead of the acknowledge's clk_core leaf,
# so the path takes a spare inverter pair.
NEW_GATES += [
    ("hold_first", "sg13g2_inv_1", {"A": "clear_request.Q"}),
    ("hold_second", "sg13g2_inv_1", {"A": "hold_first"}),
]

# Data inputs of the new flops
FLOP_DATA = {
    "clear_request": "clear_next",
    "clear_again": "again_next",
    "clear_ack": "hold_second",
    "locked_last": "locked.Q",
    "lock_lost": "lost_next",
}

# Read entries whose value bit the change widens
READ_BITS = {"read_bit0": 0, "read_bit5": 5}

# Register addresses of the interface, in words
ADDRESS_ID = 0
ADDRESS_STATUS = 2

FLOP_MASTER = "sg13g2_sdfrbp_1"
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dlh|dll|s?lgcp|dfrbpq)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
LEAF_FANOUT = 8
SAMPLES = 4000


def log(text):
    print(f"metal plan: {text}", flush=True)


def fail(text):
    print(f"metal plan: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Netlist reading
def read_netlist(path):
    text = open(path).read()
    match = re.search(r"module\s+demod\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"{path} holds no module demod")
    cells = {}
    ports = set(re.findall(r"(?:input|output)\s+(?:\[[^\]]*\]\s*)?\\?([^\s;,]+)", match.group(2)))
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "assign", "inout"):
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, body = cell.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            pins[pin.group(1)] = (pin.group(2) or "").strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;"
                               r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r"value['\1']", expression)
            functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, pin.group(2), "eval")
    if not functions:
        fail(f"no cell function read from {path}")
    return functions


def read_components(path):
    places = {}
    inside = False
    text = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        text += line
        if ";" in line:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0,
                                                            int(match.group(4)) / 1000.0)
            text = ""
    if not places:
        fail(f"no component read from {path}")
    return places


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.support_memo = {}

    def flop(self, name):
        matches = [cell for cell in self.cells if cell.split("$")[0] == name and SEQUENTIAL.match(self.cells[cell][0])]
        if len(matches) != 1:
            fail(f"register {name}: {len(matches)} flops match")
        return matches[0]

    def pin_net(self, cell, pin):
        net = self.cells[cell][1].get(pin, "")
        if not net:
            fail(f"{cell}/{pin} has no net")
        return net

    def combinational(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        master = self.cells[driver[0]][0]
        if SEQUENTIAL.match(master) or master not in self.functions:
            return None
        return driver

    def support(self, net):
        if net in self.support_memo:
            return self.support_memo[net]
        driver = self.combinational(net)
        if driver is None:
            result = frozenset([net])
        else:
            self.support_memo[net] = frozenset([net])
            result = frozenset()
            for pin, source in self.cells[driver[0]][1].items():
                if pin not in OUTPUT_PINS and source:
                    result |= self.support(source)
        self.support_memo[net] = result
        return result

    def cone(self, net):
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = self.combinational(current)
            if driver is None:
                continue
            for pin, source in self.cells[driver[0]][1].items():
                if pin not in OUTPUT_PINS and source:
                    stack.append(source)
        return nets

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        cell, output = self.driver[net]
        master, pins = self.cells[cell]
        value = {pin: self.evaluate(source, values, memo) for pin, source in pins.items()
                 if pin not in OUTPUT_PINS and source}
        result = eval(self.functions[master][output], {}, {"value": value}) & 1
        memo[net] = result
        return result


# Finding the nets of the change
def address_nets(netlist, address):
    nets = []
    for index in range(10):
        flop = netlist.flop(f"u_csr.read_address[{index}]")
        nets.append(netlist.pin_net(flop, "Q"))
    return nets


def decode_candidates(netlist, cone_nets, address_bits, address, inverted):
    found = []
    for net in cone_nets:
        support = netlist.support(net)
        if not support or not support <= set(address_bits):
            continue
        good = True
        for value in range(1 << len(address_bits)):
            values = {bit: (value >> index) & 1 for index, bit in enumerate(address_bits)}
            expected = int(value == address) ^ inverted
            if netlist.evaluate(net, values, {}) != expected:
                good = False
                break
        if good:
            found.append(net)
    return found


def least_loaded(netlist, nets, what):
    if not nets:
        fail(f"no net of the netlist is {what}")
    return min(nets, key=lambda net: (len(netlist.loads[net]), net))


def random_values(support, generator, fixed=None):
    values = {net: generator.randint(0, 1) for net in support}
    if fixed:
        values.update(fixed)
    return values


def read_value_net(netlist, bit, generator):
    entries = [netlist.flop(f"u_csr.read_entry[{entry}][{bit}]") for entry in range(2)]
    data = [netlist.pin_net(entry, "D") for entry in entries]
    outputs = [netlist.pin_net(entry, "Q") for entry in entries]
    shared = netlist.cone(data[0]) & netlist.cone(data[1])
    address_bits = set(address_nets(netlist, 0))
    candidates = []
    for net in shared:
        if netlist.combinational(net) is None or not address_bits <= netlist.support(net):
            continue
        support = netlist.support(net) | netlist.support(data[0]) | netlist.support(data[1])
        good = True
        for _ in range(SAMPLES // 4):
            values = random_values(support, generator)
            memo = {}
            value = netlist.evaluate(net, values, memo)
            for entry in range(2):
                loaded = netlist.evaluate(data[entry], values, memo)
                if loaded not in (value, values.get(outputs[entry], -1)):
                    good = False
                    break
            if not good:
                break
        if good:
            candidates.append(net)
    if not candidates:
        fail(f"no read value net of bit {bit} loads both read entries")
    best = max(candidates, key=lambda net: (len(netlist.support(net)), net))
    entry_cones = netlist.cone(data[0]) | netlist.cone(data[1])
    loads = []
    for cell, pin in netlist.loads[best]:
        master, pins = netlist.cells[cell]
        outputs_of_cell = [pins[name] for name in pins if name in OUTPUT_PINS and pins[name]]
        if any(net in entry_cones for net in outputs_of_cell):
            loads.append((cell, pin))
    if len(loads) != len(netlist.loads[best]):
        fail(f"read value net {best} of bit {bit} also loads cells outside the read entries")
    return best, loads


def clear_write_net(netlist, generator):
    requests = [netlist.flop(f"u_csr.clear_request[{index}]") for index in range(6)]
    agains = [netlist.flop(f"u_csr.clear_again[{index}]") for index in range(6)]
    datas = [netlist.flop(f"u_csr.write_data[{index}]") for index in range(6)]
    cones = [netlist.cone(netlist.pin_net(flop, "D")) for flop in requests]
    shared = set.intersection(*cones)
    found = []
    for net in shared:
        if netlist.combinational(net) is None:
            continue
        common = netlist.support(net)
        good = True
        for index in range(6):
            data_net = netlist.pin_net(requests[index], "D")
            request = netlist.pin_net(requests[index], "Q")
            again = netlist.pin_net(agains[index], "Q")
            written = netlist.pin_net(datas[index], "Q")
            rest = netlist.support(data_net) - common - {request, again, written}
            if len(rest) != 1 or request in common or again in common or written in common:
                good = False
                break
            ack = next(iter(rest))
            support = netlist.support(data_net) | common
            for _ in range(SAMPLES // 8):
                values = random_values(support, generator)
                memo = {}
                term = netlist.evaluate(net, values, memo)
                expected = (1 - values[ack]) & (values[request] | values[again] | (term & values[written]))
                if netlist.evaluate(data_net, values, memo) != expected:
                    good = False
                    break
            if not good:
                break
        if good:
            found.append(net)
    return least_loaded(netlist, found, "the clear write term of COUNTER_CLEAR")


def spare_list(path):
    spares = []
    ties = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, name, master, cluster = line.split("\t")[:4]
        if kind == "spare":
            spares.append((name, master, cluster.strip()))
        else:
            ties[name] = cluster.strip()
    if not spares:
        fail(f"no spare in {path}")
    return spares, ties


def clock_root(netlist, net, ports):
    gated = False
    for _ in range(64):
        if net in ports:
            return net, gated
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        cell, _ = driver
        master, pins = netlist.cells[cell]
        if CLOCK_GATE.match(master):
            gated = True
            net = pins["CLK"]
        elif "A" in pins:
            net = pins["A"]
        else:
            fail(f"clock net {net} is driven by {master}")
    fail(f"clock trace from {net} too deep")


def scan_successor(netlist, net):
    frontier = [net]
    for _ in range(6):
        following = []
        for current in frontier:
            for cell, pin in netlist.loads[current]:
                master = netlist.cells[cell][0]
                if pin == "SCD" or (cell.startswith("scan_out_gate_") and pin == "A"):
                    return (cell, pin)
                if re.match(r"sg13g2_(buf|dlygate)", master):
                    following.append(netlist.cells[cell][1]["X"])
        frontier = following
    return None


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def write_table(path, new_cells, used, masters, spares, places, position, report):
    cluster_of = {name: cluster for name, _, cluster in spares}
    lines = [
        ".. Generated by metal/plan.py (make metal-plan-table) from release 2.0's netlist and DEF",
        "",
        ".. list-table:: Spares of the change",
        "   :header-rows: 1",
        "   :widths: 20 36 24 20",
        "",
        "   * - Cell",
        "     - Spare",
        "     - Cluster",
        "     - From the centre of its pins",
    ]
    for cell in new_cells:
        name = used[cell]
        lines += [f"   * - ``{cell}``", f"     - ``{name}`` ({masters[cell].replace('sg13g2_', '')})",
                  f"     - ``{cluster_of[name]}``", f"     - {manhattan(places[name][1:], position[cell]):.1f} um"]
    lines += [
        "",
        ".. list-table:: Leaves, resets, scan enables and chain places",
        "   :header-rows: 1",
        "   :widths: 16 28 28 28",
        "",
        "   * - Flop",
        "     - Clock leaf (loads before), distance",
        "     - Reset leaf (loads before), distance",
        "     - Scan enable (loads before) and chain place",
    ]
    rows = collections.OrderedDict()
    for kind, flop, net, count, distance in report:
        rows.setdefault(flop, {})[kind] = (net, count, distance)
    for flop, kinds in rows.items():
        clock, reset, enable, scan = kinds["clock"], kinds["reset"], kinds["scan_enable"], kinds["scan"]
        previous = scan[0].split()[1].split("$")[0]
        lines += [f"   * - ``{flop}``", f"     - ``{clock[0]}`` ({clock[1]}), {clock[2]:.1f} um",
                  f"     - ``{reset[0]}`` ({reset[1]}), {reset[2]:.1f} um",
                  f"     - ``{enable[0]}`` ({enable[1]}); after ``{previous}``"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets that the change touches")
    parser.add_argument("--used", required=True, help="list of the spares that the change uses")
    parser.add_argument("--table", help="reStructuredText tables of the plan")
    arguments = parser.parse_args()
    generator = random.Random(21)

    log(f"reading {arguments.netlist}")
    cells, ports = read_netlist(arguments.netlist)
    netlist = Netlist(cells, read_functions(arguments.liberty))
    places = read_components(arguments.def_path)
    log(f"{len(cells)} cells, {len(places)} placed")

    # Existing nets, each found by its function
    roles = {}
    read_loads = {}
    entry_cones = set()
    for entry in range(2):
        for bit in range(32):
            entry_cones |= netlist.cone(netlist.pin_net(netlist.flop(f"u_csr.read_entry[{entry}][{bit}]"), "D"))
    address_bits = address_nets(netlist, 0)
    roles["select_id"] = least_loaded(
        netlist, decode_candidates(netlist, entry_cones, address_bits, ADDRESS_ID, 0), "read address == ID")
    roles["select_id_n"] = least_loaded(
        netlist, decode_candidates(netlist, entry_cones, address_bits, ADDRESS_ID, 1), "read address != ID")
    roles["select_status"] = least_loaded(
        netlist, decode_candidates(netlist, entry_cones, address_bits, ADDRESS_STATUS, 0), "read address == STATUS")
    for role, bit in READ_BITS.items():
        roles[role], read_loads[role] = read_value_net(netlist, bit, generator)
    roles["clear_write"] = clear_write_net(netlist, generator)
    roles["write_data6"] = netlist.pin_net(netlist.flop("u_csr.write_data[6]"), "Q")
    locked = netlist.flop("u_carrier_lock.locked")
    roles["locked.Q"] = netlist.pin_net(locked, "Q")
    if netlist.cells[locked][1].get("Q_N"):
        fail(f"{locked}/Q_N is already used")
    for role, net in roles.items():
        log(f"net {role}: {net}, {len(netlist.loads[net])} loads")

    # The widened bits must read 0 at the selected address today
    for role, select, address in (("read_bit0", "select_id", ADDRESS_ID),
                                  ("read_bit5", "select_status", ADDRESS_STATUS)):
        support = netlist.support(roles[role]) | netlist.support(roles[select])
        at_address = {bit: (address >> index) & 1 for index, bit in enumerate(address_bits)}
        seen = 0
        for _ in range(SAMPLES):
            values = random_values(support, generator, at_address)
            memo = {}
            if netlist.evaluate(roles[select], values, memo):
                seen += 1
                if netlist.evaluate(roles[role], values, memo):
                    fail(f"{role} ({roles[role]}) reads 1 at its address")
        if seen == 0:
            fail(f"no sample selected the address of {role}")
        log(f"{role} reads 0 at its address in {seen} samples")

    # Spares, picked nearest to the pins that each cell joins
    spares, ties = spare_list(arguments.spares)
    for name, master, cluster in spares:
        if name not in places or name not in cells:
            fail(f"spare {name} is not in the layout")
    fixed_pins = collections.defaultdict(list)

    def place_of_net(net):
        driver = netlist.driver.get(net)
        points = [places[cell][1:] for cell, _ in netlist.loads[net] if cell in places]
        if driver and driver[0] in places:
            points.append(places[driver[0]][1:])
        return points

    for name, master, pins in NEW_GATES:
        for pin, source in pins.items():
            if source in roles:
                fixed_pins[name].extend(place_of_net(roles[source]))
    for role in READ_BITS:
        gate = "read_id" if role == "read_bit0" else "read_status"
        fixed_pins[gate].extend(places[cell][1:] for cell, _ in read_loads[role])
    fixed_pins["locked_last"].append(places[locked][1:])
    fixed_pins["no_fall"].append(places[locked][1:])

    # Place the new cells at the centres of their pins, then take spares
    neighbours = collections.defaultdict(set)
    for name, master, pins in NEW_GATES:
        for source in pins.values():
            other = source.split(".")[0]
            if other in dict((flop[0], 1) for flop in NEW_FLOPS) or other in [gate[0] for gate in NEW_GATES]:
                neighbours[name].add(other)
                neighbours[other].add(name)
    for flop, source in FLOP_DATA.items():
        other = source.split(".")[0]
        if other != "locked":
            neighbours[flop].add(other)
            neighbours[other].add(flop)
    new_cells = [flop[0] for flop in NEW_FLOPS] + [gate[0] for gate in NEW_GATES]
    anchor = [sum(point[axis] for cell in fixed_pins for point in fixed_pins[cell]) /
              sum(len(fixed_pins[cell]) for cell in fixed_pins) for axis in range(2)]
    position = {cell: tuple(anchor) for cell in new_cells}
    for _ in range(50):
        for cell in new_cells:
            points = list(fixed_pins[cell]) + [position[other] for other in neighbours[cell]]
            position[cell] = tuple(sum(point[axis] for point in points) / len(points) for axis in range(2))

    masters = {flop[0]: FLOP_MASTER for flop in NEW_FLOPS}
    masters.update({gate[0]: gate[1] for gate in NEW_GATES})
    used = {}
    order = sorted(new_cells, key=lambda cell: (masters[cell] != FLOP_MASTER, -len(fixed_pins[cell]), cell))
    for cell in order:
        points = list(fixed_pins[cell]) + [places[used[other]][1:] if other in used else position[other]
                                            for other in neighbours[cell]]
        position[cell] = tuple(sum(point[axis] for point in points) / len(points) for axis in range(2))
        free = [(manhattan(places[name][1:], position[cell]), name, cluster) for name, master, cluster in spares
                if master == masters[cell] and name not in used.values()]
        if not free:
            fail(f"no free spare {masters[cell]} for {cell}")
        distance, name, cluster = min(free)
        used[cell] = name
        log(f"cell {cell}: {name} ({masters[cell]}, {cluster}) at {places[name][1]:.1f} {places[name][2]:.1f}, "
            f"{distance:.1f} um from the centre of its pins")

    # Pin connections of the change
    connections = []
    new_nets = {}

    def source_net(source):
        if source in roles:
            return roles[source]
        if "." in source:
            cell, pin = source.split(".")
            if cell == "locked":
                return roles["locked.Q"] if pin == "Q" else f"metal_{cell}_n"
            return f"metal_{cell}" + ("_n" if pin == "QN" else "")
        return f"metal_{source}"

    inverted_used = {source.split(".")[0] for _, _, pins in NEW_GATES for source in pins.values()
                     if source.endswith(".QN")}
    for flop, _, _ in NEW_FLOPS:
        connections.append((used[flop], "Q", f"metal_{flop}"))
        if flop in inverted_used:
            connections.append((used[flop], "Q_N", f"metal_{flop}_n"))
        connections.append((used[flop], "D", source_net(FLOP_DATA[flop])))
    for name, master, pins in NEW_GATES:
        output = "X" if master.startswith("sg13g2_mux2") else "Y"
        connections.append((used[name], output, f"metal_{name}"))
        for pin, source in pins.items():
            connections.append((used[name], pin, source_net(source)))
    connections.append((locked, "Q_N", "metal_locked_n"))
    for role, gate in (("read_bit0", "read_id"), ("read_bit5", "read_status")):
        for cell, pin in read_loads[role]:
            connections.append((cell, pin, f"metal_{gate}"))

    # Clock, reset and scan enable leaves, and the scan chains
    flop_cells = [cell for cell, (master, pins) in cells.items() if master.startswith("sg13g2_sdfrbp")
                  and cell not in {name for name, _, _ in spares}]
    leaves = collections.defaultdict(list)
    domain_of_leaf = {}
    for cell in flop_cells:
        net = cells[cell][1].get("CLK", "")
        if net and net not in domain_of_leaf:
            domain_of_leaf[net] = clock_root(netlist, net, ports)
    for net, (root, gated) in domain_of_leaf.items():
        if not gated and net not in ports:
            leaves[root].append(net)
    reset_leaves = collections.defaultdict(list)
    for cell in flop_cells:
        net = cells[cell][1].get("RESET_B", "")
        for tree in ("u_cfg_crossing_reset_tree", "u_core_crossing_reset_tree"):
            if net.startswith(tree) and net not in reset_leaves[tree]:
                reset_leaves[tree].append(net)
    scan_enables = sorted({cells[cell][1].get("SCE", "") for cell in flop_cells} - {""})

    def nearest(net_list, cell, what):
        best = []
        for net in net_list:
            count = len(netlist.loads[net]) + sum(1 for _, _, joined in connections if joined == net)
            if count >= LEAF_FANOUT:
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] not in places:
                continue
            best.append((manhattan(places[driver[0]][1:], places[cell][1:]), net, count))
        if not best:
            fail(f"no {what} net with room for {cell}")
        return min(best)

    chain_flops = collections.defaultdict(list)
    for cell in flop_cells:
        scan_data = cells[cell][1].get("SCD", "")
        if scan_data and cells[cell][1].get("CLK"):
            root, gated = domain_of_leaf[cells[cell][1]["CLK"]]
            chain_flops[root].append(cell)
    report = []
    for flop, domain, tree in NEW_FLOPS:
        spare = used[flop]
        distance, clock_net, count = nearest(leaves[domain], spare, f"free {domain} leaf")
        connections.append((spare, "CLK", clock_net))
        report.append(("clock", flop, clock_net, count, distance))
        distance, reset_net, count = nearest(reset_leaves[tree], spare, f"{tree} leaf")
        connections.append((spare, "RESET_B", reset_net))
        report.append(("reset", flop, reset_net, count, distance))
        distance, enable_net, count = nearest(scan_enables, spare, "scan enable")
        connections.append((spare, "SCE", enable_net))
        report.append(("scan_enable", flop, enable_net, count, distance))

        # Insert after the nearest chain flop of the domain
        previous = min(chain_flops[domain], key=lambda cell: (manhattan(places[cell][1:], places[spare][1:]), cell))
        previous_q = netlist.pin_net(previous, "Q")
        successor = scan_successor(netlist, previous_q)
        if successor is None:
            fail(f"chain flop {previous} has no scan successor")
        # The new flop takes the successor's scan data net, with any buffers on it
        successor_net = cells[successor[0]][1][successor[1]]
        connections.append((spare, "SCD", successor_net))
        connections.append((successor[0], successor[1], f"metal_{flop}"))
        chain_flops[domain].append(spare)
        netlist.loads[successor_net] = [load for load in netlist.loads[successor_net] if load != successor]
        netlist.loads[successor_net].append((spare, "SCD"))
        netlist.loads[f"metal_{flop}"].append(successor)
        report.append(("scan", flop, f"after {previous} before {successor[0]}", 0,
                       manhattan(places[previous][1:], places[spare][1:])))

    # Every pin joined once, and every used spare pin leaves its tie
    seen = {}
    for cell, pin, net in connections:
        if (cell, pin) in seen and seen[(cell, pin)] != net:
            fail(f"{cell}/{pin} joined twice")
        seen[(cell, pin)] = net
    touched = set()
    for cell, pin, net in connections:
        old = cells[cell][1].get(pin, "") if cell in cells else ""
        if old:
            touched.add(old)
        touched.add(net)

    with open(arguments.out, "w") as handle:
        handle.write("# Metal-only change of release 2.1, written by metal/plan.py\n")
        for cell in new_cells:
            name = used[cell]
            cluster = next(entry[2] for entry in spares if entry[0] == name)
            handle.write(f"cell\t{cell}\t{name}\t{masters[cell]}\t{cluster}\t{places[name][1]:.2f}\t"
                         f"{places[name][2]:.2f}\n")
        for role, net in roles.items():
            handle.write(f"net\t{role}\t{net}\n")
        for kind, flop, net, count, distance in report:
            handle.write(f"{kind}\t{flop}\t{net}\t{count}\t{distance:.1f}\n")
        for cell, pin, net in connections:
            handle.write(f"connect\t{cell}\t{pin}\t{net}\n")
    with open(arguments.used, "w") as handle:
        handle.write("# Spares that the change uses, written by metal/plan.py\n")
        for cell in new_cells:
            handle.write(f"added\t{used[cell]}\t{masters[cell]}\t{cell}\n")
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    if arguments.table:
        write_table(arguments.table, new_cells, used, masters, spares, places, position, report)
    for kind, flop, net, count, distance in report:
        log(f"{kind} of {flop}: {net}, {count} loads before, {distance:.1f} um")
    log(f"{len(connections)} pin connections, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
