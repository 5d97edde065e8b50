#!/usr/bin/env python3
# Clock gate enable check

import argparse
import re
import sys
from collections import defaultdict, deque

from check_resets import SYNCHRONIZER, Library, base_port

SCAN_ENABLE = "scan_en"
CONSTANT = re.compile(r"^\d*'[sS]?[bB]([01])$")
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<select>\[[^\]]*\])
  | (?P<mark>[(){}.,;:=#])
""", re.S | re.X)


class GateLibrary(Library):
    """Cell views, with the roles that the gate check needs."""

    def __init__(self):
        super().__init__()
        self.gates = {}
        self.clock_pins = defaultdict(set)
        self.reset_pins = defaultdict(set)
        self.memories = set()
        self.followers = {}

    def read(self, path):
        super().read(path)
        text = open(path).read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self.read_cell(match.group(1), text[match.end():end])

    def read_cell(self, name, body):
        pins = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            pins[pin.group(1)] = group_body(body, pin.end())
        if "memory" in body[:2000]:
            self.memories.add(name)

        # Clock gate pins by their roles
        if re.search(r"\bclock_gating_integrated_cell\s*:", body):
            roles = {}
            for pin, text in pins.items():
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if re.search(rf"\b{role}\s*:\s*\"?true", text):
                        roles[role] = pin
            missing = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} - set(roles)
            if missing:
                raise ValueError(f"clock gate {name} has no {', '.join(sorted(missing))}")
            self.gates[name] = (roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"],
                                roles.get("clock_gate_test_pin"), roles["clock_gate_out_pin"])
            return

        # Clock and clear pins of the flops
        for state in re.finditer(r"\b(?:ff|latch)\s*\([^)]*\)\s*\{", body):
            group = group_body(body, state.end())
            for attribute, target in (("clocked_on", self.clock_pins), ("enable", self.clock_pins),
                                      ("clear", self.reset_pins), ("preset", self.reset_pins)):
                found = re.search(rf"\b{attribute}\s*:\s*\"([^\"]+)\"", group)
                if found:
                    target[name].update(re.findall(r"[A-Za-z_]\w*", found.group(1)))
        for pin, text in pins.items():
            if re.search(r"\bclock\s*:\s*\"?true", text):
                self.clock_pins[name].add(pin)

        # Buffers and inverters, which the clock, reset and scan enable pass through
        inputs = [pin for pin, text in pins.items() if re.search(r'\bdirection\s*:\s*"?input', text)]
        outputs = [pin for pin, text in pins.items() if re.search(r'\bdirection\s*:\s*"?output', text)]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pins[outputs[0]])
            if function:
                formula = function.group(1).replace(" ", "")
                if formula in (inputs[0], f"({inputs[0]})"):
                    self.followers[name] = (inputs[0], outputs[0], False)
                elif formula in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                    self.followers[name] = (inputs[0], outputs[0], True)


def group_body(text, start):
    """Returns the text of a braced group whose opening brace ends just before start."""
    depth = 1
    position = start
    while depth:
        found = re.compile(r"[{}]").search(text, position)
        if found is None:
            raise ValueError("a Liberty group is not closed")
        depth += 1 if found.group() == "{" else -1
        position = found.end()
    return text[start:position - 1]


class Netlist:
    """One flat module: ports, instances with their pins' nets, drivers and loads."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.tokens = []
        for match in TOKEN.finditer(open(path).read()):
            if match.lastgroup != "skip":
                self.tokens.append((match.lastgroup, match.group(match.lastgroup)))
        self.position = 0
        self.parse()
        if not self.instances:
            raise ValueError(f"no instance in {path}")

    def next(self):
        if self.position >= len(self.tokens):
            raise ValueError(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            raise ValueError(f"{self.path}: '{text}' expected, '{value}' found (token {self.position})")

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, value = self.next()
            if value != "module":
                continue
            modules += 1
            if modules > 1:
                raise ValueError(f"{self.path} holds more than one module, and the check reads a flat netlist")
            self.next()
            self.skip_statement()
            self.parse_body()

    def parse_body(self):
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(value)
            elif value == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases += zip(left, right)
            elif kind in ("name", "escaped"):
                self.parse_instance(value)
            else:
                raise ValueError(f"{self.path}: unexpected '{value}' (token {self.position})")

    def parse_declaration(self, direction):
        width = None
        kind, value = self.peek()
        if value in ("wire", "reg"):
            self.next()
            kind, value = self.peek()
        if kind == "select":
            self.next()
            width = [int(bound) for bound in value.strip("[]").split(":")]
        while True:
            kind, name = self.next()
            if width is not None:
                self.widths[name] = width
            if direction in ("input", "output", "inout"):
                bits = self.bits(name) if width is not None else [name]
                for bit in bits:
                    self.ports[bit] = direction
            kind, value = self.next()
            if value == ";":
                return

    def bits(self, name):
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    raise ValueError(f"{self.path}: ',' or '}}' expected in a concatenation, '{value}' found")
        if kind == "number":
            constant = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.+)$", value)
            if constant is None:
                raise ValueError(f"{self.path}: unsized number {value} in a connection")
            size = int(constant.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            number = int(constant.group(3).replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(size - 1, -1, -1)]
        if kind not in ("name", "escaped"):
            raise ValueError(f"{self.path}: net expected, '{value}' found (token {self.position})")
        kind, select = self.peek()
        if kind == "select":
            self.next()
            bounds = [int(bound) for bound in select.strip("[]").split(":")]
            if len(bounds) == 1:
                return [f"{value}[{bounds[0]}]"]
            step = -1 if bounds[0] >= bounds[1] else 1
            return [f"{value}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
        if value in self.widths:
            return self.bits(value)
        return [value]

    def parse_instance(self, master):
        kind, name = self.next()
        if name == "#":
            raise ValueError(f"{self.path}: parameters on an instance of {master}")
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise ValueError(f"{self.path}: {name} connects by position, and the check reads named pins only")
            kind, pin = self.next()
            self.expect("(")
            if self.peek()[1] == ")":
                self.next()
                continue
            bits = self.parse_expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.expect(";")
        if name in self.instances:
            raise ValueError(f"{self.path} names instance {name} twice")
        self.instances[name] = (master, pins)


class Design:
    """The netlist joined to its cell views."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.instances = netlist.instances
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        unknown = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library.outputs and master not in library.gates and master not in library.sequential:
                unknown.add(master)
                continue
            outputs = library.outputs[master]
            for pin, net in pins.items():
                net = find(net)
                if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        unknown = {master for master in unknown
                   if not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))}
        if unknown:
            raise ValueError(f"no Liberty view for {sorted(unknown)[:5]}")

    def master(self, name):
        return self.instances[name][0]

    def is_state(self, name):
        master = self.master(name)
        return master in self.library.sequential or master in self.library.gates

    def is_flop(self, name):
        master = self.master(name)
        return master in self.library.sequential and master not in self.library.memories

    def is_port(self, net):
        return self.netlist.ports.get(net) in ("input", "inout")

    def inputs(self, name):
        master, pins = self.instances[name]
        outputs = self.library.outputs[master]
        return [self.find(net) for pin, net in pins.items()
                if pin not in outputs and re.sub(r"\[\d+\]$", "", pin) not in outputs]

    def fan_in(self, start):
        """Returns the nets of a combinational cone, the registers and ports it stops at, and
        the nets that nothing drives. Edges map each net to the nets that its driver reads."""
        nets = {start}
        edges = defaultdict(set)
        stops = set()
        undriven = set()
        queue = deque([start])
        while queue:
            net = queue.popleft()
            if CONSTANT.match(net):
                continue
            if net not in self.driver:
                if self.is_port(net):
                    stops.add(("port", net))
                else:
                    undriven.add(net)
                continue
            cell, pin = self.driver[net]
            if self.is_state(cell):
                stops.add(("cell", cell))
                continue
            for source in self.inputs(cell):
                edges[net].add(source)
                if source not in nets:
                    nets.add(source)
                    queue.append(source)
        return nets, stops, undriven, edges

    def trace_back(self, net, limit=256):
        """Follows a net back through buffers and inverters; returns the last net and the inversions."""
        inverted = False
        for _ in range(limit):
            net = self.find(net)
            if net not in self.driver:
                return net, inverted
            cell, _pin = self.driver[net]
            master, pins = self.instances[cell]
            if master in self.library.gates:
                net = pins[self.library.gates[master][0]]
                continue
            if master not in self.library.followers:
                return net, inverted
            source, _output, inverts = self.library.followers[master]
            inverted ^= inverts
            net = pins[source]
        raise ValueError(f"{net} is more than {limit} buffers deep")


def behind(design, gate):
    """Returns the flops, macros and inner gates whose clock comes through a gate's output."""
    library = design.library
    master, pins = design.instances[gate]
    start = design.find(pins.get(library.gates[master][3], ""))
    flops, macros, gates = [], [], []
    seen = {start}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for cell, pin in design.loads[net]:
            cell_master, cell_pins = design.instances[cell]
            if cell_master in library.gates:
                if pin != library.gates[cell_master][0]:
                    continue
                gates.append(cell)
                following = [cell_pins.get(library.gates[cell_master][3], "")]
            elif cell_master in library.sequential:
                if pin in library.clock_pins[cell_master]:
                    (macros if cell_master in library.memories else flops).append(cell)
                continue
            else:
                outputs = library.outputs[cell_master]
                following = [net for name, net in cell_pins.items() if name in outputs]
            for net in following:
                net = design.find(net)
                if net and net not in seen:
                    seen.add(net)
                    queue.append(net)
    return flops, macros, gates


def reset_trees(design, flops):
    """Returns the reset flops among flops, the nets of the reset tree of each synchronizer that
    resets them, and the flops whose reset comes from no synchronizer."""
    library = design.library
    reset_flops = []
    trees = defaultdict(set)
    orphans = []
    traced = {}
    for flop in flops:
        master, pins = design.instances[flop]
        starts = {design.find(pins[pin]) for pin in library.reset_pins[master] if pin in pins}
        for start in starts - set(traced):
            traced[start] = trace_reset(design, start)
        found = [traced[start] for start in starts if traced[start] is not None]
        if not found:
            continue
        reset_flops.append(flop)
        if not any(paths for paths in found):
            orphans.append(flop)
        for paths in found:
            for synchronizer, nets in paths.items():
                trees[synchronizer] |= nets

    # Add the branches that buffers and inverters take from those nets
    for tree in trees.values():
        queue = deque(tree)
        while queue:
            net = queue.popleft()
            for cell, _pin in design.loads[net]:
                master, pins = design.instances[cell]
                if master in library.followers:
                    output = design.find(pins.get(library.followers[master][1], ""))
                    if output and output not in tree:
                        tree.add(output)
                        queue.append(output)
    return reset_flops, trees, orphans


def trace_reset(design, start):
    """Returns None for a reset pin tied inactive, else the nets between the pin and each
    synchronizer that drives it, by synchronizer (empty when none drives it)."""
    nets, stops, undriven, edges = design.fan_in(start)
    if not stops and not undriven:
        return None
    forward = defaultdict(set)
    for net, sources in edges.items():
        for source in sources:
            forward[source].add(net)

    # Keep the nets that lie between a synchronizer and the pin
    paths = {}
    for kind, cell in stops:
        found = SYNCHRONIZER.match(cell) if kind == "cell" else None
        if found is None:
            continue
        reached = {net for net in nets if design.driver.get(net, (None,))[0] == cell}
        queue = deque(reached)
        while queue:
            net = queue.popleft()
            for following in forward[net] - reached:
                reached.add(following)
                queue.append(following)
        paths.setdefault(found.group(1), set()).update(reached)
    return paths


def reset_entries(design, gate, enable_pin, cone, tree):
    """Returns the pins at which a reset tree net enters an enable cone, as CELL/PIN."""
    master, pins = design.instances[gate]
    if design.find(pins.get(enable_pin, "")) in tree:
        return [f"{gate}/{enable_pin}"]
    entries = set()
    for net in cone - tree:
        if net not in design.driver:
            continue
        cell, _pin = design.driver[net]
        if design.is_state(cell):
            continue
        cell_master, cell_pins = design.instances[cell]
        outputs = design.library.outputs[cell_master]
        for pin, source in cell_pins.items():
            if pin not in outputs and design.find(source) in tree:
                entries.add(f"{cell}/{pin}")
    return sorted(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default=SCAN_ENABLE, help="port that every gate's test enable must come from")
    args = parser.parse_args()

    library = GateLibrary()
    for path in args.liberty:
        library.read(path)
    if not library.gates:
        raise ValueError("the Liberty files describe no clock gate")
    print(f"check gate resets: reading {args.netlist}", flush=True)
    design = Design(Netlist(args.netlist), library)
    gates = sorted(name for name, (master, _pins) in design.instances.items() if master in library.gates)
    print(f"check gate resets: {len(design.instances)} instances, {len(gates)} clock gates", flush=True)
    if not gates:
        print("check gate resets: FAIL no clock gate in the netlist")
        return 1

    header = f"{'gate':44} {'domain':9} {'flops':>6} {'reset flops':>11}  {'reset in enable':15}  verdict"
    print(f"check gate resets: {header}")
    notes = []
    failures = []
    for gate in gates:
        master, pins = design.instances[gate]
        clock_pin, enable_pin, test_pin, out_pin = library.gates[master]
        faults = []

        # Find the domain and the test enable
        clock, _ = design.trace_back(pins.get(clock_pin, ""))
        domain = base_port(clock) if design.is_port(clock) else None
        if domain is None:
            faults.append(f"its clock comes from {clock or 'nothing'}, not from a clock port")
        test, inverted = design.trace_back(pins.get(test_pin, "")) if test_pin else ("", False)
        if test_pin is None:
            faults.append(f"its cell {master} has no test enable")
        elif not design.is_port(test) or base_port(test) != args.scan_enable or inverted:
            faults.append(f"its test enable is {'the inverse of ' if inverted else ''}{test or 'open'}, "
                          f"not {args.scan_enable}")

        # Find the flops behind the gate and their reset trees
        flops, macros, inner = behind(design, gate)
        if not flops:
            faults.append("no flop is clocked through it")
        reset_flops, trees, orphans = reset_trees(design, flops)
        if orphans:
            faults.append(f"{len(orphans)} reset flops behind it take their reset from no synchronizer, "
                          f"such as {orphans[0]}")

        # Look for each reset in the enable cone
        enable = design.find(pins.get(enable_pin, ""))
        cone, undriven = set(), set()
        if enable:
            cone, _stops, undriven, _edges = design.fan_in(enable)
        else:
            faults.append("its enable is open")
        if undriven:
            faults.append(f"{len(undriven)} nets of its enable cone have no driver, such as {sorted(undriven)[0]}")
        missing = []
        for synchronizer, tree in sorted(trees.items()):
            entries = reset_entries(design, gate, enable_pin, cone, tree)
            if entries:
                notes.append(f"{gate}: reset of {synchronizer} enters the enable at " + " ".join(entries[:8])
                             + (f" and {len(entries) - 8} more pins" if len(entries) > 8 else ""))
            else:
                missing.append(synchronizer)
        if missing:
            faults.append(f"{len(reset_flops)} reset flops behind it, and its enable cone ({len(cone)} nets) "
                          f"holds no net of the {', '.join(missing)} reset tree")
        holds = "-" if not reset_flops else ("no" if missing or not trees else "yes")

        verdict = "FAIL" if faults else "pass"
        print(f"check gate resets: {gate:44} {domain or '?':9} {len(flops):6d} {len(reset_flops):11d}  "
              f"{holds:15}  {verdict}")
        if macros or inner:
            notes.append(f"{gate}: also clocks {len(macros)} SRAM pins and {len(inner)} inner gates")
        failures += [f"{gate}: {fault}" for fault in faults]

    for note in notes:
        print(f"check gate resets:   {note}")
    for failure in failures[:20]:
        print(f"check gate resets: FAIL {failure}")
    if failures:
        failing = len({failure.split(':')[0] for failure in failures})
        print(f"check gate resets: FAIL {failing} of {len(gates)} gates")
        return 1
    print(f"check gate resets: PASS {len(gates)} gates, each open while the reset of its flops is asserted "
          "or with no reset flop behind it")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RecursionError) as error:
        print(f"check gate resets: FAIL {error}")
        sys.exit(1)
