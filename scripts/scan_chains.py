#!/usr/bin/env python3
"""Scan chain tracing"""

import argparse
import re
import sys
from pathlib import Path

import spare_rule

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\d+'[bh][0-9a-fA-FxXzZ]+|[\w\[\]]+)?\s*\)")


class TraceError(Exception):
    pass


def read_liberty(path):
    """Returns the output pins and their functions of every cell."""
    outputs = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?output\"?\s*;", line)
        if match and cell and pin:
            outputs[cell].setdefault(pin, "")
            continue
        match = re.match(r"\s*(?:state_)?function\s*:\s*\"([^\"]*)\"\s*;", line)
        if match and cell and pin in outputs.get(cell, {}):
            outputs[cell][pin] = match.group(1).replace(" ", "")
    return outputs


def read_netlist(path):
    """Returns the instances as (cell, name, pins) and the input and output port names."""
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise TraceError(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:]
    ports = {"input": set(), "output": set()}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, name = match.group(1), match.group(4)
        if match.group(2) is None:
            ports[direction].add(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[direction].add(f"{name}[{bit}]")
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(connections):
            if net:
                pins[pin] = net.strip()
        instances.append((cell, name.strip(), pins))
    if not instances:
        raise TraceError(f"{path}: no cell instances found")

    # Treat a plain assignment as a buffer
    for number, match in enumerate(re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)):
        target, source = match.group(1).strip(), match.group(2).strip()
        if not re.fullmatch(r"\\\S+|[\w\[\]]+", target) or not re.fullmatch(r"\\\S+|[\w\[\]]+", source):
            raise TraceError(f"{path}: cannot trace assignment {match.group(0).strip()}")
        instances.append(("assign", f"assign{number}", {"A": source, "X": target}))
    return instances, ports["input"], ports["output"]


class Netlist:
    def __init__(self, netlist_path, liberty_path):
        self.cell_outputs = read_liberty(liberty_path)
        self.cell_outputs["assign"] = {"X": "A"}
        instances, self.ports, self.output_ports = read_netlist(netlist_path)
        self.instances = {}
        self.driver = {}
        for cell, name, pins in instances:
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in self.cell_outputs.get(cell, {}):
                    if net in self.driver:
                        raise TraceError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def kind(self, name, pin):
        cell, pins = self.instances[name]
        if "SCD" in pins and "SCE" in pins:
            return "flop"
        function = self.cell_outputs[cell].get(pin, "").replace("(A)", "A")
        if function == "A":
            return "buffer"
        if function == "!A":
            return "inverter"
        if function in ("(A*B)", "(A&B)"):
            return "and"
        return cell

    def scan_flops(self, spares=()):
        """Returns the scan flops, less the listed spares."""
        return [name for name, (_, pins) in self.instances.items()
                if "SCD" in pins and "SCE" in pins and spare_rule.verilog_plain(name) not in spares]

    def hold_spares(self, list_path, def_path):
        """Holds the listed spares and ties to the spare rule."""
        plain = spare_rule.verilog_plain
        cells = {plain(name): (cell, {pin: plain(net) for pin, net in pins.items()})
                 for name, (cell, pins) in self.instances.items()}
        ports = self.ports | self.output_ports
        return spare_rule.hold(list_path, cells, lambda net: net in ports, def_path)

    def chained_spares(self, chains, spares):
        """Returns the listed spares that a traced chain holds."""
        return [name for flops, _ in chains for name in flops if spare_rule.verilog_plain(name) in spares]

    def back_through_buffers(self, net):
        """Follows a net back through buffers and inverters."""
        inverted = False
        seen = set()
        while True:
            if net in self.ports:
                return ("port", net, None), inverted
            if "'" in net:
                raise TraceError(f"reaches the constant {net}")
            if net in seen or net not in self.driver:
                raise TraceError(f"net {net} has no driver")
            seen.add(net)
            name, pin = self.driver[net]
            kind = self.kind(name, pin)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.instances[name][1]["A"]
                continue
            return (kind, name, pin), inverted

    def trace(self, chain):
        """Returns the flops of a chain from scan_in to scan_out and its inversion."""
        try:
            return self.trace_back(chain)
        except TraceError as error:
            if str(error).startswith("chain"):
                raise
            raise TraceError(f"chain {chain}: {error}") from None

    def trace_back(self, chain):
        source, inverted = self.back_through_buffers(f"scan_out[{chain}]")
        kind, name, _ = source
        if kind != "and":
            raise TraceError(f"scan_out is driven by {kind} {name}, not by a gate with test_mode")
        pins = self.instances[name][1]
        data_pins = [pin for pin in ("A", "B")
                     if self.back_through_buffers(pins[pin])[0][:2] != ("port", "test_mode")]
        if len(data_pins) != 1:
            raise TraceError(f"output gate {name} is not gated by test_mode alone")
        net = pins[data_pins[0]]

        flops = []
        seen = set()
        while True:
            origin, step_inverted = self.back_through_buffers(net)
            inverted ^= step_inverted
            kind, name, pin = origin
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise TraceError(f"reaches port {name}, not scan_in[{chain}]")
                break
            if kind != "flop":
                raise TraceError(f"reaches {kind} {name} between flops")
            if name in seen:
                raise TraceError(f"loops at {name}")
            seen.add(name)
            inverted ^= pin == "Q_N"
            flops.append(name)
            net = self.instances[name][1].get("SCD")
            if net is None:
                raise TraceError(f"{name} has no scan data input")
        flops.reverse()
        return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, default=8)
    spare_rule.options(parser)
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.liberty):
            if not Path(path).is_file():
                raise TraceError(f"{path} not found")
        print(f"scan chains: reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist, arguments.liberty)
        spares = set()
        if arguments.spares:
            result = netlist.hold_spares(arguments.spares, arguments.spare_def)
            spares = result.spares
            print(f"scan chains: {result.summary()}, {len(result.faults)} faults", flush=True)
            for fault in result.faults[:10]:
                print(f"scan chains: FAIL {fault}")
            if result.faults:
                return 1
        chains = []
        for chain in range(arguments.chains):
            flops, inverted = netlist.trace(chain)
            chains.append((flops, inverted))
            print(f"scan chains: chain {chain} has {len(flops)} flops{', inverting' if inverted else ''}"
                  f" from {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}", flush=True)
    except (TraceError, spare_rule.SpareError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    # Flag scan flops that no chain reaches
    chained = sum(len(flops) for flops, _ in chains)
    total = len(netlist.scan_flops(spares))
    listed = netlist.chained_spares(chains, spares)
    if listed:
        print(f"scan chains: FAIL, {len(listed)} listed spares are in chains, such as {listed[0]}")
        return 1
    print(f"scan chains: {chained} of {total} scan flops are in chains")
    return 0 if chained == total else 1


if __name__ == "__main__":
    sys.exit(main())
