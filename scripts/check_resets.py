#!/usr/bin/env python3
# Reset tree check

import argparse
import re
import sys
from collections import defaultdict, deque

import spare_rule

MAX_FANOUT = 8
ALLOWED_PORTS = {"rst_core_n", "rst_cfg_n", "rst_adc_n", "rst_fec_n", "test_mode"}
SYNCHRONOUS_PAIRS = {frozenset(("clk_core", "clk_cfg"))}
SYNCHRONIZER = re.compile(r"^(.*_reset)\.sync_stage2\b")
SYNCHRONIZER_STAGE = re.compile(r"^.*_reset\.sync_stage[12]\b")


class Library:
    """Pin directions of every cell, and which cells hold state."""

    def __init__(self):
        self.outputs = defaultdict(set)
        self.sequential = set()

    def read(self, path):
        text = open(path).read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        if not starts:
            raise ValueError(f"no cell in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if re.search(r"\b(ff|latch|ff_bank)\s*\(", body) or "memory" in body[:2000]:
                self.sequential.add(name)
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                window = body[pin.end():pin.end() + 800]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
                if direction and direction.group(1) == "output":
                    self.outputs[name].add(pin.group(1))


def read_netlist(path):
    """Instances as (master, {pin: net}) and the nets that assign statements join."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise ValueError(f"no module in {path}")
    body = module.group(2)
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in declaration.group(3).split(","):
            ports.add(name.strip())
    aliases = []
    for assign in re.finditer(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", body, re.M):
        aliases.append((assign.group(1).strip(), assign.group(2).strip()))
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (master, pins)
    if not instances:
        raise ValueError(f"no instance in {path}")
    return instances, ports, aliases


def base_port(net):
    return net.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    spare_rule.options(parser)
    args = parser.parse_args()

    library = Library()
    for path in args.liberty:
        library.read(path)
    instances, ports, aliases = read_netlist(args.netlist)
    print(f"check resets: {len(instances)} instances in {args.netlist}")

    # Join aliased nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left.lstrip("\\"))] = find(right.lstrip("\\"))

    # Index drivers and loads
    driver = {}
    loads = defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in library.outputs and master not in library.sequential:
            unknown.add(master)
        for pin, net in pins.items():
            net = find(net)
            if pin in library.outputs[master] or re.sub(r"\[\d+\]$", "", pin) in library.outputs[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    unknown = {master for master in unknown if not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))}
    if unknown:
        print(f"check resets: FAIL no Liberty view for {sorted(unknown)[:5]}")
        return 1

    # Hold the listed spares to their rule
    failures = []
    spares = set()
    if args.spares:
        cells = {name: (master, {pin: find(net) for pin, net in pins.items()})
                 for name, (master, pins) in instances.items()}
        result = spare_rule.hold(args.spares, cells, lambda net: base_port(net) in ports, args.spare_def)
        spares = result.spares
        failures += result.faults
        print(f"check resets: {result.summary()}, {len(result.faults)} faults")

    # Trace each clock pin back to its port
    def clock_port(net):
        for _ in range(64):
            net = find(net)
            if net in driver:
                name, _pin = driver[net]
                master, pins = instances[name]
                following = pins.get("A", pins.get("CLK"))
                if following is None:
                    return None
                net = following
            else:
                return base_port(net) if base_port(net) in ports else None
        return None

    def is_register(name):
        return instances[name][0] in library.sequential

    # Walk back from each clear pin to the registers and ports that drive it
    served = defaultdict(list)
    reset_flops = 0
    for name, (master, pins) in instances.items():
        if "RESET_B" not in pins or not is_register(name):
            continue
        if SYNCHRONIZER_STAGE.match(name) or name in spares:
            continue
        start = find(pins["RESET_B"])
        sources = set()
        other = set()
        seen = {start}
        queue = deque([start])
        constant = True
        while queue:
            net = queue.popleft()
            if net not in driver:
                if base_port(net) in ports:
                    constant = False
                    if base_port(net) not in ALLOWED_PORTS:
                        other.add(f"port {net}")
                continue
            cell, _pin = driver[net]
            cell_master, cell_pins = instances[cell]
            if cell_master.startswith("sg13g2_tie"):
                continue
            if is_register(cell):
                constant = False
                synchronizer = SYNCHRONIZER.match(cell)
                if synchronizer:
                    sources.add(synchronizer.group(1))
                else:
                    other.add(cell)
                continue
            for cell_pin, cell_net in cell_pins.items():
                cell_net = find(cell_net)
                if cell_pin in library.outputs[cell_master] or cell_net in seen:
                    continue
                seen.add(cell_net)
                queue.append(cell_net)
        if constant:
            continue
        reset_flops += 1
        if other:
            failures.append(f"{name}: reset through {sorted(other)[0]}")
        elif not sources:
            failures.append(f"{name}: no reset synchronizer drives it")
        for source in sources:
            served[source].append(name)

    # Hold each flop to its synchronizer's clock
    synchronizer_clock = {}
    for name, (master, pins) in instances.items():
        found = SYNCHRONIZER.match(name)
        if found and is_register(name):
            synchronizer_clock[found.group(1)] = clock_port(pins["CLK"])
    for source, flops in sorted(served.items()):
        source_clock = synchronizer_clock.get(source)
        foreign = []
        for flop in flops:
            flop_clock = clock_port(instances[flop][1]["CLK"])
            if flop_clock != source_clock and frozenset((flop_clock, source_clock)) not in SYNCHRONOUS_PAIRS:
                foreign.append(f"{flop} ({flop_clock})")
        if foreign:
            failures.append(f"{source} on {source_clock} resets {len(foreign)} flops of other clocks, such as {foreign[0]}")
        print(f"check resets: {source} ({source_clock}) reaches {len(flops)} reset flops")

    # Hold the reset trees to the fanout limit
    tree_nets = set()
    for source in served:
        stage = next(name for name in instances if name.startswith(source + ".sync_stage2") and is_register(name))
        queue = deque([find(instances[stage][1]["Q"])])
        while queue:
            net = queue.popleft()
            if net in tree_nets:
                continue
            tree_nets.add(net)
            for cell, _pin in loads[net]:
                cell_master, cell_pins = instances[cell]
                if cell in spares:
                    failures.append(f"spare {cell} is on the {source} reset tree")
                if is_register(cell):
                    continue
                for cell_pin, cell_net in cell_pins.items():
                    if cell_pin in library.outputs[cell_master]:
                        queue.append(find(cell_net))
    wide = [(len(loads[net]), net) for net in tree_nets if len(loads[net]) > MAX_FANOUT]
    if wide:
        worst = max(wide)
        failures.append(f"{len(wide)} reset tree nets over fanout {MAX_FANOUT}, such as {worst[1]} with {worst[0]}")
    print(f"check resets: {len(tree_nets)} reset tree nets, largest fanout {max((len(loads[net]) for net in tree_nets), default=0)}")

    if reset_flops == 0:
        failures.append("no reset flop found")
    for failure in failures[:10]:
        print(f"check resets: FAIL {failure}")
    if failures:
        print(f"check resets: FAIL {len(failures)} problems in {reset_flops} reset flops")
        return 1
    print(f"check resets: PASS {reset_flops} reset flops, each reached from its synchronizer with no register in between")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, spare_rule.SpareError) as error:
        print(f"check resets: FAIL {error}")
        sys.exit(1)
