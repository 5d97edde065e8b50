#!/usr/bin/env python3
# Equal power-up for register twins of two flattened designs

import argparse
import json
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
             "$dffsre", "$ff"}


def fail(text):
    sys.exit(f"couple registers: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--first", required=True, help="prefix of the design whose power-up is taken")
    parser.add_argument("--second", required=True, help="prefix of the design that takes it")
    parser.add_argument("--skip", action="append", default=[], help="register of the first design left free")
    parser.add_argument("--minimum", type=int, default=1)
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    nets = module["netnames"]
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))

    # Find the register that drives each bit
    driver = {}
    selected = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTERS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                driver[bit] = (name, index)
        elif cell["type"] == "$mux":
            for index, bit in enumerate(cell["connections"]["Y"]):
                selected[bit] = (cell["connections"]["A"][index], cell["connections"]["B"][index])
        elif cell["type"].startswith("$mem"):
            fail(f"{name} is a memory; build memories as registers first")

    # A register with a reset shows its value through the multiplexer that
    # holds the reset value, so look through one multiplexer to its storage.
    def storage(bit):
        if bit in driver:
            return bit
        stored = [source for source in selected.get(bit, ()) if source in driver]
        return stored[0] if len(stored) == 1 else None

    # Pair the register bits by net name
    pairs = {}
    for name, net in nets.items():
        if not name.startswith(args.first) or "init" in net["attributes"]:
            continue
        local = name[len(args.first):]
        if local in args.skip:
            continue
        twin = nets.get(args.second + local)
        if twin is None or len(twin["bits"]) != len(net["bits"]) or "init" in twin["attributes"]:
            continue
        for first_named, second_named in zip(net["bits"], twin["bits"]):
            first_bit = storage(first_named)
            second_bit = storage(second_named)
            if first_bit is None or second_bit is None or driver[first_bit][0] == driver[second_bit][0]:
                continue
            if first_bit not in pairs.values():
                pairs.setdefault(second_bit, first_bit)
    # List the registers of the first design that keep a free power-up
    paired = set(pairs.values())
    free = {}
    for name, net in nets.items():
        if name.startswith(args.first) and not net.get("hide_name", 0):
            bits = [bit for bit in net["bits"] if storage(bit) is not None and storage(bit) not in paired
                    and driver[storage(bit)][0].startswith(("$flatten\\" + args.first, args.first))]
            if bits:
                free[name[len(args.first):]] = len(bits)
    for name, count in sorted(free.items()):
        print(f"couple registers: free power-up in both designs: {name} ({count} bits)")

    if len(pairs) < args.minimum:
        fail(f"only {len(pairs)} register bits paired, fewer than {args.minimum}")

    # Flag the first cycle
    first_cycle = next_bit
    next_bit += 1
    clock = module["ports"][args.clock]["bits"]
    cells["couple_first_cycle_register"] = {
        "hide_name": 0, "type": "$dff", "attributes": {},
        "parameters": {"WIDTH": "1", "CLK_POLARITY": "1"},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": clock, "D": ["0"], "Q": [first_cycle]},
    }
    nets["couple_first_cycle"] = {"hide_name": 0, "bits": [first_cycle], "attributes": {"init": "1"}}

    # Start both bits of a pair from one free value. Each register starts at 0
    # and shows the shared value in the first cycle instead, so that both
    # designs stay alike in form and their registers can be matched.
    def start_from(bit, shared, count, side):
        nonlocal next_bit
        name, index = driver[bit]
        raw = next_bit
        next_bit += 1
        cells[name]["connections"]["Q"][index] = raw
        nets[f"couple_{side}_{count}_raw"] = {"hide_name": 0, "bits": [raw], "attributes": {"init": "0"}}
        cells[f"couple_{side}_{count}_start"] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [raw], "B": [shared], "S": [first_cycle], "Y": [bit]},
        }

    for count, (second_bit, first_bit) in enumerate(sorted(pairs.items())):
        shared = next_bit
        next_bit += 1
        cells[f"couple_{count}_power_up"] = {
            "hide_name": 0, "type": "$anyseq", "attributes": {},
            "parameters": {"WIDTH": "1"},
            "port_directions": {"Y": "output"},
            "connections": {"Y": [shared]},
        }
        start_from(first_bit, shared, count, "first")
        start_from(second_bit, shared, count, "second")
    print(f"couple registers: {len(pairs)} register bits of {args.second} start as their twins in "
          f"{args.first}", flush=True)
    json.dump(design, open(args.target, "w"))


if __name__ == "__main__":
    main()
