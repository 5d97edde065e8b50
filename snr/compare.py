#!/usr/bin/env python3
# Release 2.2 cone comparison

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco"))
from compare import Netlist, functional_check, read_liberty, tcl_value  # noqa: E402

# Release 2.1 built its five new registers from spare flops, so the routed
# database holds them under the spares' names. The metal plan names each by
# its role, and this table gives the register that each role stands for.
METAL_REGISTERS = {
    "clear_request": "u_csr.clear_request[6]",
    "clear_again": "u_csr.clear_again[6]",
    "clear_ack": "lock_lost_clear_ack",
    "locked_last": "carrier_locked_last",
    "lock_lost": "lock_lost",
}

FLOP = re.compile(r"sg13g2_dfrbpq?_\d")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def database_names(path):
    with open(path) as handle:
        return {match.group(2).lstrip("\\") for match in INSTANCE.finditer(handle.read())}


def spare_names(plan_path, old, database):
    # Map each register that the database holds under a spare's name
    roles = {}
    with open(plan_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and fields[1] in METAL_REGISTERS:
                roles[fields[1]] = fields[2]
    renamed = {}
    for name in old.instances:
        if name in database or old.kind(name) != "sequential":
            continue
        role = next((role for role, register in METAL_REGISTERS.items() if name.startswith(register + "$")), None)
        if role is None or role not in roles:
            raise SystemExit(f"snr compare: register {name} is not in the database and no spare stands for it")
        if roles[role] not in database:
            raise SystemExit(f"snr compare: spare {roles[role]} for {name} is not in the database")
        renamed[name] = roles[role]
    return renamed


def buffered_leaf(netlist, net):
    # Leaf behind the buffers on a net
    while True:
        leaf = netlist.leaf(net)
        if leaf is not None:
            return leaf
        name = netlist.driver[net][1]
        if netlist.kind(name) != "buffer":
            return None
        cell_name, pins = netlist.instances[name]
        net = next(net for pin, net in pins.items() if netlist.direction(cell_name, pin) == "input")


def cone_to(netlist, net, stops):
    # Gates between a pin and its leaves, stopping also at nets whose
    # signature is in stops
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if netlist.leaf(current) is not None or netlist.signature(current) in stops:
            continue
        name = netlist.driver[current][1]
        if name in seen:
            continue
        seen.add(name)
        gates.append(name)
        cell_name, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if netlist.direction(cell_name, pin) == "input":
                stack.append(input_net)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 2.1's synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist of release 2.1's routed database")
    parser.add_argument("--plan", required=True, help="release 2.1's metal plan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="cone file to write (JSON)")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each functional check")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f"snr compare: {len(cells)} cells in the Liberty views")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"snr compare: {len(old.instances)} instances in {args.old}, {len(new.instances)} in {args.new}")
    if old.ports != new.ports:
        raise SystemExit("snr compare: the ports differ, which an ECO on a frozen outline cannot take")
    renamed = spare_names(args.plan, old, database_names(args.database))
    for name, spare in sorted(renamed.items()):
        print(f"snr compare: {name} is spare {spare} in the database")

    # Sort the endpoints
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_sequential = sorted({name for name, pin in new_points if name != "port" and name not in old.instances})
    removed = sorted({name for name, pin in old_points if name != "port" and name not in new.instances})
    new_registers = []
    new_gates = []
    for name in new_sequential:
        cell_name = new.instances[name][0]
        if FLOP.match(cell_name):
            new_registers.append(name)
        elif CLOCK_GATE.match(cell_name):
            new_gates.append(name)
        else:
            raise SystemExit(f"snr compare: new sequential cell {name} ({cell_name}) is neither flop nor clock gate")
    for name in set(n for n, _ in new_points if n != "port") - set(new_sequential):
        if old.instances[name][0] != new.instances[name][0]:
            print(f"snr compare: {name} is {old.instances[name][0]} in the old netlist and {new.instances[name][0]} in the new")

    # Filter by structure, then decide by function
    structural = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_sequential or point not in old_points:
            continue
        if old.signature(old_points[point]) != new.signature(net):
            structural.append(point)
    print(f"snr compare: {len(structural)} endpoints differ in structure, checking their function")
    results = functional_check(old, new, [(old_points[point], new_points[point]) for point in structural],
                               args.work, args.timeout)
    restructured = [point for index, point in enumerate(structural) if results[index] is False]
    undecided = [point for index, point in enumerate(structural) if results[index] is None]
    changed = [point for index, point in enumerate(structural) if results[index] is not False]
    # A gate's enable may change, as the estimator's does when a busy flag
    # joins it: the patch reconnects its GATE pin like a D pin.
    for point in changed:
        if point[0] == "port" or point[1] == "D" or point[1].startswith(("A_", "B_")):
            continue
        if point[1] == "GATE" and CLOCK_GATE.match(new.instances[point[0]][0]):
            continue
        raise SystemExit(f"snr compare: the {point[1]} pin of {point[0]} changed, which the patch cannot take")

    # Take the flops' reset nets as leaves of the cones
    # Logic that reads a reset, such as a gate's enable that opens in reset,
    # then joins a leaf of that reset's tree at the depth of the flops it
    # clears, as release 2.0's does, and no copy of the synchronizer's test
    # mode multiplexer is made, which would read the reset port unbuffered.
    # Synthesis may build a second multiplexer for such logic, which counts
    # by its structure.
    reset_signatures = {new.signature(pins["RESET_B"]) for name, (cell_name, pins) in new.instances.items()
                        if FLOP.match(cell_name) and "RESET_B" in pins and new.leaf(pins["RESET_B"]) is None}

    # Collect the cones to copy
    copies = {}
    record_points = []
    for point in changed:
        record_points.append({"instance": point[0], "pin": point[1], "net": new_points[point], "new": False})
    for name in new_registers + new_gates:
        pin = "D" if name in new_registers else "GATE"
        record_points.append({"instance": name, "pin": pin, "net": new.instances[name][1][pin], "new": True})
    for record in record_points:
        gates = cone_to(new, record["net"], reset_signatures)
        record["gates"] = sorted(gates)
        for gate in gates:
            copies[gate] = new.instances[gate]

    # Name each flop's clock and reset by the old flops that share them
    def peers(pin, signature):
        return sorted(name for (name, point_pin), net in old_points.items()
                      if name != "port" and point_pin == pin and old.kind(name) == "sequential"
                      and FLOP.match(old.instances[name][0]) and old.signature(net) == signature)

    flops = []
    peer_cache = {}
    for name in new_registers:
        cell_name, pins = new.instances[name]
        entry = {"name": name, "cell": cell_name, "pins": pins}
        for pin in ("CLK", "RESET_B"):
            leaf = buffered_leaf(new, pins[pin])
            if leaf is not None and leaf[0] == "const":
                entry[pin] = {"constant": leaf[1]}
                continue
            if pin == "CLK" and leaf is not None and leaf[0] == "seq" and leaf[1] in new_gates:
                entry[pin] = {"gate": leaf[1]}
                continue
            signature = new.signature(pins[pin])
            if (pin, signature) not in peer_cache:
                peer_cache[(pin, signature)] = peers(pin, signature)
            if not peer_cache[(pin, signature)]:
                raise SystemExit(f"snr compare: no old flop shares the {pin} of {name}")
            entry[pin] = {"peers": peer_cache[(pin, signature)]}
        flops.append(entry)

    # Name each new gate's clock port and test enable
    clock_gates = []
    for name in new_gates:
        cell_name, pins = new.instances[name]
        entry = {"name": name, "cell": cell_name, "pins": pins,
                 "flops": sorted(flop["name"] for flop in flops if flop["CLK"].get("gate") == name)}
        for pin, role in (("CLK", "clock"), ("SCE", "test_enable")):
            leaf = buffered_leaf(new, pins[pin])
            if leaf is None or leaf[0] != "port":
                raise SystemExit(f"snr compare: the {pin} of new gate {name} comes from no port")
            entry[role] = leaf[1]
        if not entry["flops"]:
            raise SystemExit(f"snr compare: new gate {name} clocks no new flop")
        clock_gates.append(entry)

    # Name the leaves of the copied logic
    leaves = {}
    reset_terms = []
    for gate, (cell_name, pins) in copies.items():
        for pin, net in pins.items():
            if new.direction(cell_name, pin) != "input":
                continue
            if new.leaf(net) is None and new.signature(net) in reset_signatures:
                if net not in leaves:
                    signature = new.signature(net)
                    if ("RESET_B", signature) not in peer_cache:
                        peer_cache[("RESET_B", signature)] = peers("RESET_B", signature)
                    if not peer_cache[("RESET_B", signature)]:
                        raise SystemExit(f"snr compare: no old flop takes the reset {net} that {gate} reads")
                    leaves[net] = ["reset_tree", str(len(reset_terms))]
                    reset_terms.append({"index": len(reset_terms), "net": net,
                                        "peers": peer_cache[("RESET_B", signature)]})
                continue
            leaf = new.leaf(net)
            if leaf is not None:
                leaves[net] = list(leaf)
    for record in record_points:
        leaf = new.leaf(record["net"])
        if leaf is not None:
            leaves[record["net"]] = list(leaf)
    bad = [net for net, leaf in leaves.items() if leaf[0] == "undriven"]
    if bad:
        raise SystemExit(f"snr compare: {len(bad)} cone leaves are undriven, such as {bad[0]}")
    for net, leaf in leaves.items():
        if leaf[0] == "seq" and leaf[1] not in old.instances and leaf[1] not in new_sequential:
            raise SystemExit(f"snr compare: leaf {leaf[1]} is in neither netlist")

    # Give the registers that spares stand for their names in the database
    for leaf in leaves.values():
        if leaf[0] == "seq" and leaf[1] in renamed:
            leaf[1] = renamed[leaf[1]]
    for record in record_points:
        record["instance"] = renamed.get(record["instance"], record["instance"])
    for flop in flops:
        for pin in ("CLK", "RESET_B"):
            if "peers" in flop[pin]:
                flop[pin]["peers"] = [renamed.get(name, name) for name in flop[pin]["peers"]]
    for term in reset_terms:
        term["peers"] = [renamed.get(name, name) for name in term["peers"]]

    result = {
        "old": args.old,
        "new": args.new,
        "endpoints": record_points,
        "flops": flops,
        "clock_gates": clock_gates,
        "reset_terms": reset_terms,
        "gates": {name: {"cell": cell_name, "pins": pins} for name, (cell_name, pins) in sorted(copies.items())},
        "gate_outputs": {name: new.output_pin(name) for name in copies},
        "leaves": leaves,
        "renamed": renamed,
        "removed_registers": removed,
        "restructured": [list(point) for point in restructured],
        "undecided": [list(point) for point in undecided],
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    with open(os.path.splitext(args.out)[0] + ".txt", "w") as handle:
        handle.write("# Changed and new registers and gates with the gates of their cones, written by snr/compare.py\n")
        for record in record_points:
            kind = "new" if record["new"] else "changed"
            handle.write(f"{kind}\t{record['instance']}/{record['pin']}\t{len(record['gates'])} gates\t"
                         + " ".join(record["gates"]) + "\n")
    with open(os.path.splitext(args.out)[0] + ".tcl", "w") as handle:
        handle.write("# Cones of the release 2.2 ECO, generated by snr/compare.py (make snr-compare)\n")
        handle.write("set cones " + tcl_value(result) + "\n")

    changed_registers = sorted({point[0] for point in changed if point[0] != "port"})
    print(f"snr compare: {len(structural)} endpoints differ in structure, {len(restructured)} of them restructured "
          f"with the same function, {len(undecided)} undecided and replaced")
    print(f"snr compare: {len(changed)} changed endpoints on {len(changed_registers)} registers, "
          f"{sum(1 for point in changed if point[0] == 'port')} ports")
    print(f"snr compare: {len(new_registers)} new registers, {len(new_gates)} new clock gates, "
          f"{len(removed)} removed registers")
    print(f"snr compare: {len(copies)} gates in the cones to copy, {len(leaves)} leaves, "
          f"{len(reset_terms)} of them resets read by logic")
    for point in changed:
        print(f"snr compare: changed {point[0]}/{point[1]}")
    for entry in clock_gates:
        print(f"snr compare: new gate {entry['name']} on {entry['clock']}, {len(entry['flops'])} flops")
    clocks = {}
    for flop in flops:
        leaf = buffered_leaf(new, flop["pins"]["CLK"])
        key = "/".join(leaf) if leaf else "a clock tree net"
        clocks[key] = clocks.get(key, 0) + 1
    for key, count in sorted(clocks.items()):
        print(f"snr compare: {count} new flops clocked as {key}")
    if removed:
        raise SystemExit(f"snr compare: {len(removed)} registers were removed, such as {removed[0]}, which the patch cannot take")
    print(f"snr compare: wrote {args.out}")


if __name__ == "__main__":
    main()
