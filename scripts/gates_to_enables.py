#!/usr/bin/env python3
# Clock gates to register enables

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
               "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$dffsre": "$dffsre"}


def fail(text):
    sys.exit(f"gates to enables: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                       if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # Collect the gates and their latched enables
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = new_bit()
        cells[f"{name}.enable"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [enable]},
        }
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]
    print(f"gates to enables: {len(gates)} clock gates", flush=True)

    # Follow gates that are clocked by other gates
    def root(bit):
        clock, enable = gates[bit]
        if clock not in gates:
            return clock, enable
        outer_clock, outer_enable = root(clock)
        both = new_bit()
        cells[f"gate_chain_{both}"] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [outer_enable], "Y": [both]},
        }
        return outer_clock, both

    resolved = {bit: root(bit) for bit in gates}

    def and_gate(name, first, second):
        result = new_bit()
        cells[name] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [result]},
        }
        return result

    # Gate each bit enable of a clocked memory port
    def gate_memory_port(name, cell):
        pins = cell["connections"]
        if cell["parameters"]["CLK_ENABLE"].lstrip("0") != "1":
            fail(f"{name} is an unclocked memory port on a gated clock")
        if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
            fail(f"{name} takes the falling edge of a gated clock")
        clock, enable = resolved[pins["CLK"][0]]
        pins["EN"] = [and_gate(f"{name}.gate_enable_{index}", bit, enable)
                      for index, bit in enumerate(pins["EN"])]
        pins["CLK"] = [clock]

    # Move every register on a gated clock to the root clock with an enable
    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        for pin, bits in list(pins.items()):
            if not any(bit in resolved for bit in bits):
                continue
            if pin == "CLK" and cell["type"] in ("$memwr_v2", "$memrd_v2"):
                gate_memory_port(name, cell)
                moved += 1
                continue
            if pin != "CLK" or cell["type"] not in WITH_ENABLE:
                fail(f"{name} ({cell['type']}) reads a gated clock on {pin}")
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                fail(f"{name} takes the falling edge of a gated clock")
            clock, enable = resolved[bits[0]]
            if "EN" in pins:
                if cell["parameters"]["EN_POLARITY"].lstrip("0") != "1":
                    fail(f"{name} has an active-low enable")
                both = new_bit()
                cells[f"{name}.gate_enable"] = {
                    "hide_name": 1, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                                   "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": pins["EN"], "B": [enable], "Y": [both]},
                }
                enable = both
            cell["type"] = WITH_ENABLE[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            moved += 1
    print(f"gates to enables: {moved} registers moved to their root clock", flush=True)

    # Refuse a gated clock that still reaches a port
    for name, port in module["ports"].items():
        if any(bit in resolved for bit in port["bits"]):
            fail(f"port {name} carries a gated clock")

    # Check that every register and memory port is on the root clock
    clock_bits = module["ports"][args.clock]["bits"]
    clocked = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] == "$mem_v2":
            fail(f"{name}: collect the memories after this step")
        if cell["type"] in ("$memwr", "$memrd", "$memwr_v2", "$memrd_v2") and cell["parameters"]["CLK_ENABLE"].lstrip("0") != "1":
            continue
        if "CLK" in pins:
            if pins["CLK"] != clock_bits:
                fail(f"{name} ({cell['type']}) is not clocked by {args.clock}")
            clocked += 1
    print(f"gates to enables: {clocked} registers and memory ports on {args.clock}", flush=True)

    json.dump(design, open(args.target, "w"))


if __name__ == "__main__":
    main()
