#!/usr/bin/env python3
# ECO netlist comparison

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)


# Liberty views

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
                if match and cell is not None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                if cell is not None and re.match(r'(ff|latch|statetable|memory)\s*\(', text):
                    cell["sequential"] = True
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin is not None and depth == pin_depth + 1:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None and depth == pin_depth + 1:
                    pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


# Structural netlists

def split_connections(body):
    connections = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        pin = match.group(1)
        start = match.end()
        level = 1
        index = start
        while level:
            if body[index] == "(":
                level += 1
            elif body[index] == ")":
                level -= 1
            index += 1
        connections[pin] = body[start:index - 1].strip()
    return connections


def net_list(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1]
        return [name for name in (net_name(part) for part in split_concat(inner)) if name is not None]
    return [net_name(text)]


def split_concat(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char == " ":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
        elif char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"1'b[01]", text):
        return "const:" + text[-1]
    return text


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise ValueError(f"{path}: assign statements are not read")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell_name = match.group(1)
        if cell_name in ("input", "output", "inout", "wire", "module"):
            continue
        name = net_name(match.group(2))
        if cell_name not in cells:
            raise ValueError(f"{path}: cell {cell_name} of {name} is in no Liberty view")
        pins = {}
        for pin, connection in split_connections(match.group(3)).items():
            nets = net_list(connection)
            if len(nets) == 1 and pin in cells[cell_name]["pins"]:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = net
        instances[name] = (cell_name, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell_name, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell_name, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has several drivers")
                    self.driver[net] = ("inst", name, pin)
        self.signatures = {}

    def direction(self, cell_name, pin):
        pins = self.cells[cell_name]["pins"]
        if pin in pins and pins[pin]["direction"]:
            return pins[pin]["direction"]
        bus = pin.split("[")[0]
        if bus in pins:
            return pins[bus]["direction"]
        raise ValueError(f"cell {cell_name} has no pin {pin}")

    def kind(self, name):
        cell_name = self.instances[name][0]
        cell = self.cells[cell_name]
        if cell["sequential"] or cell_name.startswith("RM_"):
            return "sequential"
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if len(outputs) != 1:
            return "sequential"
        function = cell["pins"][outputs[0]]["function"]
        if function in ("0", "1"):
            return "tie"
        if function is None:
            return "sequential"
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if not names <= set(cell["pins"]):
            return "sequential"
        if re.fullmatch(r"\(?[A-Za-z]\w*\)?", function):
            return "buffer"
        return "gate"

    def output_pin(self, name):
        cell = self.cells[self.instances[name][0]]
        return next(pin for pin, info in cell["pins"].items() if info["direction"] == "output")

    def function(self, name):
        cell = self.cells[self.instances[name][0]]
        return cell["pins"][self.output_pin(name)]["function"]

    def leaf(self, net):
        # Name what drives a net outside the combinational logic
        if net.startswith("const:"):
            return ("const", net[-1])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name = driver[1]
        kind = self.kind(name)
        if kind == "tie":
            return ("const", self.function(name))
        if kind == "sequential":
            return ("seq", name, driver[2])
        return None

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = "/".join(leaf)
        else:
            name = self.driver[net][1]
            cell_name, pins = self.instances[name]
            if self.kind(name) == "buffer":
                input_pin = next(pin for pin in pins if self.direction(cell_name, pin) == "input")
                result = self.signature(pins[input_pin])
            else:
                family = re.sub(r"_\d+$", "", cell_name)
                inputs = sorted(pin for pin in pins if self.direction(cell_name, pin) == "input")
                text = family + "(" + ",".join(pin + "=" + self.signature(pins[pin]) for pin in inputs) + ")"
                result = hashlib.sha1(text.encode()).hexdigest()[:20]
        self.signatures[net] = result
        return result

    def cone(self, net):
        # Gates between a pin and its leaves, buffers included
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name = self.driver[current][1]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            cell_name, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.direction(cell_name, pin) == "input":
                    stack.append(input_net)
        return gates

    def endpoints(self):
        # Every input pin of a register, clock gate or macro, and every output port
        points = {}
        for name, (cell_name, pins) in self.instances.items():
            if self.kind(name) != "sequential":
                continue
            for pin, net in pins.items():
                if self.direction(cell_name, pin) == "input":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


# Functional check of two cones over the same leaves

def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Miter:
    def __init__(self):
        self.lines = []
        self.leaves = {}
        self.tables = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def table(self, netlist, cell_name, name):
        if cell_name not in self.tables:
            tree = parse_function(netlist.function(name))
            inputs = sorted(pin for pin in netlist.instances[name][1]
                            if netlist.direction(cell_name, pin) == "input")
            rows = []
            for number in range(1 << len(inputs)):
                values = {pin: (number >> index) & 1 for index, pin in enumerate(inputs)}
                if evaluate(tree, values):
                    rows.append("".join(str(values[pin]) for pin in inputs) + " 1")
            self.tables[cell_name] = (inputs, rows)
        return self.tables[cell_name]

    def cone(self, netlist, prefix, net, memo):
        # Write a cone as BLIF nodes, leaves shared between both netlists
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    node = f"{prefix}c{leaf[1]}"
                    self.lines.append(f".names {node}" + ("\n1" if leaf[1] == "1" else ""))
                    memo[current] = node
                else:
                    memo[current] = self.leaf(leaf)
                stack.pop()
                continue
            name = netlist.driver[current][1]
            cell_name, pins = netlist.instances[name]
            inputs, rows = self.table(netlist, cell_name, name)
            missing = [pins[pin] for pin in inputs if pins[pin] not in memo]
            if missing:
                stack.extend(missing)
                continue
            node = f"{prefix}{len(memo)}"
            self.lines.append(".names " + " ".join(memo[pins[pin]] for pin in inputs) + f" {node}")
            self.lines.extend(rows)
            memo[current] = node
            stack.pop()
        return memo[net]


def functional_check(old, new, pairs, work, timeout):
    # Prove each pair of cones equal with ABC: fraig the whole miter, then a SAT call per open output
    miter = Miter()
    old_memo = {}
    new_memo = {}
    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        left = miter.cone(old, "o", old_net, old_memo)
        right = miter.cone(new, "n", new_net, new_memo)
        miter.lines.append(f".names {left} {right} d{index}\n10 1\n01 1")
        outputs.append(f"d{index}")
    os.makedirs(work, exist_ok=True)
    miter_path = os.path.join(work, "miter.blif")
    with open(miter_path, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(miter.leaves.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(miter.lines) + "\n.end\n")
    reduced_path = os.path.join(work, "reduced.blif")
    script = f"read_blif {miter_path}; strash; fraig -C 1000; fraig -C 10000; write_blif {reduced_path}"
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    if run.returncode != 0 or not os.path.exists(reduced_path):
        raise SystemExit(f"eco compare: ABC failed on the miter: {run.stdout[-500:]}{run.stderr[-500:]}")
    constant = set()
    with open(reduced_path) as handle:
        blocks = handle.read().replace("\\\n", " ").split(".names")[1:]
    for block in blocks:
        lines = [line.split() for line in block.strip().split("\n") if line.strip() and not line.startswith(".")]
        signals = lines[0]
        if len(signals) == 1 and signals[0] in outputs and not any(row[-1] == "1" for row in lines[1:]):
            constant.add(signals[0])
    results = {}
    open_outputs = []
    for index, output in enumerate(outputs):
        if output in constant:
            results[index] = False
        else:
            open_outputs.append(index)

    # Decide the rest one output at a time
    for index in open_outputs:
        script = f"read_blif {reduced_path}; strash; cone -O {index}; sat -C 2000000"
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=timeout + 60)
        if "UNSATISFIABLE" in run.stdout:
            results[index] = False
        elif "SATISFIABLE" in run.stdout:
            results[index] = True
        else:
            results[index] = None
    return results


def tcl_value(value):
    # Tcl form of a JSON value, for layout scripts that have no JSON reader
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, dict):
        return "{" + " ".join(tcl_value(str(key)) + " " + tcl_value(item) for key, item in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if text and not re.search(r"[{}\\\s]", text):
        return "{" + text + "}"
    return "".join("\\" + char if char in "{}[]$\\\" ;" or char.isspace() else char for char in text) or "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="frozen synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="cone file to write (JSON)")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each functional check")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f"eco compare: {len(cells)} cells in the Liberty views")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco compare: {len(old.instances)} instances in {args.old}, {len(new.instances)} in {args.new}")
    if old.ports != new.ports:
        raise SystemExit("eco compare: the ports differ, which an ECO on a frozen outline cannot take")

    # Sort the endpoints
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted({name for name, pin in new_points if name != "port" and name not in old.instances})
    removed = sorted({name for name, pin in old_points if name != "port" and name not in new.instances})
    for name in new_registers:
        if new.instances[name][0].startswith("RM_") or not re.match(r"sg13g2_dfrbpq?_\d", new.instances[name][0]):
            raise SystemExit(f"eco compare: new sequential cell {name} ({new.instances[name][0]}) is no flop")
    for name in set(n for n, _ in new_points if n != "port") - set(new_registers):
        if old.instances[name][0] != new.instances[name][0]:
            print(f"eco compare: {name} is {old.instances[name][0]} in the old netlist and {new.instances[name][0]} in the new")

    # Filter by structure, then decide by function
    structural = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_registers or point not in old_points:
            continue
        if old.signature(old_points[point]) != new.signature(net):
            structural.append(point)
    print(f"eco compare: {len(structural)} endpoints differ in structure, checking their function")
    results = functional_check(old, new, [(old_points[point], new_points[point]) for point in structural],
                               args.work, args.timeout)
    restructured = [point for index, point in enumerate(structural) if results[index] is False]
    undecided = [point for index, point in enumerate(structural) if results[index] is None]
    changed = [point for index, point in enumerate(structural) if results[index] is not False]
    for point in changed:
        if point[0] != "port" and point[1] != "D" and not point[1].startswith(("A_", "B_")):
            raise SystemExit(f"eco compare: the {point[1]} pin of {point[0]} changed, which the patch cannot take")

    # Collect the cones to copy
    copies = {}
    record_points = []
    for point in changed:
        record_points.append({"instance": point[0], "pin": point[1], "net": new_points[point], "new": False})
    for name in new_registers:
        cell_name, pins = new.instances[name]
        for pin, net in pins.items():
            if new.direction(cell_name, pin) == "input" and pin == "D":
                record_points.append({"instance": name, "pin": pin, "net": net, "new": True})
    for record in record_points:
        gates = new.cone(record["net"])
        record["gates"] = sorted(gates)
        for gate in gates:
            copies[gate] = new.instances[gate]

    # Name each flop's clock and reset by the old flops that share them
    def peers(pin, signature):
        return sorted(name for (name, point_pin), net in old_points.items()
                      if name != "port" and point_pin == pin and old.kind(name) == "sequential"
                      and re.match(r"sg13g2_dfrbpq?_", old.instances[name][0]) and old.signature(net) == signature)

    flops = []
    peer_cache = {}
    for name in new_registers:
        cell_name, pins = new.instances[name]
        entry = {"name": name, "cell": cell_name, "pins": pins}
        for pin in ("CLK", "RESET_B"):
            signature = new.signature(pins[pin])
            leaf = new.leaf(pins[pin])
            if leaf is not None and leaf[0] == "const":
                entry[pin] = {"constant": leaf[1]}
                continue
            if (pin, signature) not in peer_cache:
                peer_cache[(pin, signature)] = peers(pin, signature)
            if not peer_cache[(pin, signature)]:
                raise SystemExit(f"eco compare: no old flop shares the {pin} of {name}")
            entry[pin] = {"peers": peer_cache[(pin, signature)]}
        flops.append(entry)

    # Name the leaves of the copied logic
    leaves = {}
    for gate, (cell_name, pins) in copies.items():
        for pin, net in pins.items():
            if new.direction(cell_name, pin) == "input":
                leaf = new.leaf(net)
                if leaf is not None:
                    leaves[net] = list(leaf)
    for record in record_points:
        leaf = new.leaf(record["net"])
        if leaf is not None:
            leaves[record["net"]] = list(leaf)
    for flop in flops:
        for pin, net in flop["pins"].items():
            if new.direction(flop["cell"], pin) == "input" and pin == "D":
                leaf = new.leaf(net)
                if leaf is not None:
                    leaves[net] = list(leaf)
    bad = [net for net, leaf in leaves.items() if leaf[0] == "undriven"]
    if bad:
        raise SystemExit(f"eco compare: {len(bad)} cone leaves are undriven, such as {bad[0]}")
    for net, leaf in leaves.items():
        if leaf[0] == "seq" and leaf[1] not in old.instances and leaf[1] not in new_registers:
            raise SystemExit(f"eco compare: leaf {leaf[1]} is in neither netlist")

    # Loads of new flops' outputs outside the copied cones
    new_outputs = {}
    for flop in flops:
        for pin, net in flop["pins"].items():
            if new.direction(flop["cell"], pin) == "output":
                new_outputs[net] = [flop["name"], pin]

    result = {
        "old": args.old,
        "new": args.new,
        "endpoints": record_points,
        "flops": flops,
        "gates": {name: {"cell": cell_name, "pins": pins} for name, (cell_name, pins) in sorted(copies.items())},
        "gate_outputs": {name: new.output_pin(name) for name in copies},
        "leaves": leaves,
        "flop_outputs": new_outputs,
        "removed_registers": removed,
        "restructured": [list(point) for point in restructured],
        "undecided": [list(point) for point in undecided],
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    with open(os.path.splitext(args.out)[0] + ".txt", "w") as handle:
        handle.write("# Changed and new registers with the gates of their cones, written by eco/compare.py\n")
        for record in record_points:
            kind = "new" if record["new"] else "changed"
            handle.write(f"{kind}\t{record['instance']}/{record['pin']}\t{len(record['gates'])} gates\t"
                         + " ".join(record["gates"]) + "\n")
    with open(os.path.splitext(args.out)[0] + ".tcl", "w") as handle:
        handle.write("# Cones of the ECO, generated by eco/compare.py\n")
        handle.write("set cones " + tcl_value(result) + "\n")

    changed_registers = sorted({point[0] for point in changed if point[0] != "port"})
    print(f"eco compare: {len(structural)} endpoints differ in structure, {len(restructured)} of them restructured "
          f"with the same function, {len(undecided)} undecided and replaced")
    print(f"eco compare: {len(changed)} changed endpoints on {len(changed_registers)} registers, "
          f"{sum(1 for point in changed if point[0] == 'port')} ports")
    print(f"eco compare: {len(new_registers)} new registers, {len(removed)} removed registers")
    print(f"eco compare: {len(copies)} gates in the cones to copy, {len(leaves)} leaves")
    for point in changed:
        print(f"eco compare: changed {point[0]}/{point[1]}")
    for name in new_registers:
        print(f"eco compare: new {name}")
    if removed:
        raise SystemExit(f"eco compare: {len(removed)} registers were removed, such as {removed[0]}, which the patch cannot take")
    print(f"eco compare: wrote {args.out}")


if __name__ == "__main__":
    main()
