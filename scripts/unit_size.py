#!/usr/bin/env python3
# Synthesized size of each unit

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

TOP = "demod"

# Planned cells of each unit (the equalizer's at 8 taps)
ESTIMATES = {
    "in_fifo": 1000,
    "frame_sync": 5000,
    "equalizer": 13000,
    "pilot_phase": 4000,
    "carrier_loop": 4000,
    "out_fifo": 1500,
    "csr": 2000,
}
ESTIMATE_TAPS = 8
WRAPPERS_ESTIMATE = 500
UNIT_INSTANCES = ["u_in_fifo", "u_frame_sync", "u_equalizer", "u_pilot_phase", "u_carrier_loop",
                  "u_out_fifo", "u_csr"]

# Blocks inside the units: module, parent module, instance in the parent, instances per parent
# A tap is measured as one of the taps other than the reference tap, whose reset value is 0.
TIED = {"equalizer_tap": {"reference_tap": "1'b0"}}
BLOCKS = [
    ("flush_handshake", "in_fifo", "u_write_flush", 2),
    ("plsc_decoder", "frame_sync", "u_plsc_decoder", 1),
    ("pl_scrambler", "frame_sync", "u_pl_scrambler", 1),
    ("equalizer_tap", "equalizer", "u_tap", "TAPS"),
    ("booth_mult", "equalizer_tap", "u_first", 2),
    ("booth_mult", "equalizer", "u_error_i", 2),
    ("phase_estimator", "pilot_phase", "u_estimator", 1),
    ("cordic_atan2", "phase_estimator", "u_cordic", 1),
    ("sincos_table", "carrier_loop", "u_sincos", 1),
    ("booth_mult", "carrier_loop", "u_mult", 1),
    ("stream_framer", "out_fifo", "u_framer", 1),
    ("flush_handshake", "out_fifo", "u_write_flush", 2),
]

# Top level pieces that can be synthesized alone
TOP_PIECES = [("reset_sync", "u_core_reset", 4), ("gray_counter_sync", "u_symbols_dropped", 3)]

CLASSES = ["registers", "latches, clock gates", "XOR, XNOR", "AND-OR", "muxes", "NAND, NOR, AND, OR",
           "inverters", "buffers", "ties"]
TEST_INPUTS = ("test_mode", "scan_en")
GROUPS_SHOWN = 6


def log(message):
    print(f"unit size: {message}", file=sys.stderr, flush=True)


# Liberty cells and their function classes

def liberty_groups(text, kind):
    for match in re.finditer(kind + r"\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    expression = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", expression))
    code = compile(expression.strip(), "<function>", "eval")
    rows = []
    for values in itertools.product([False, True], repeat=len(inputs)):
        rows.append(bool(eval(code, {}, dict(zip(inputs, values)))))
    return rows


def combinational_class(function, inputs):
    if not inputs:
        return "ties"
    rows = truth_table(function, inputs)
    count = len(inputs)
    assignments = list(itertools.product([False, True], repeat=count))
    if count == 1:
        return "buffers" if rows == [False, True] else "inverters"

    # Find parity, then one-level gates, then a select of one input by the others
    parity = [sum(values) % 2 == 1 for values in assignments]
    if rows == parity or rows == [not value for value in parity]:
        return "XOR, XNOR"
    for output in (rows, [not value for value in rows]):
        for polarity in itertools.product([False, True], repeat=count):
            literals = [[values[bit] != polarity[bit] for bit in range(count)] for values in assignments]
            if output == [all(row) for row in literals] or output == [any(row) for row in literals]:
                return "NAND, NOR, AND, OR"
    for selects in range(1, count):
        if selects + 2 ** selects != count:
            continue
        for chosen in itertools.combinations(range(count), selects):
            data = [bit for bit in range(count) if bit not in chosen]
            fits = True
            picked = set()
            for select_values in itertools.product([False, True], repeat=selects):
                match = None
                for bit in data:
                    same = all(rows[row] == values[bit] for row, values in enumerate(assignments)
                               if tuple(values[c] for c in chosen) == select_values)
                    if same:
                        match = bit
                        break
                if match is None or match in picked:
                    fits = False
                    break
                picked.add(match)
            if fits:
                return "muxes"
    return "AND-OR"


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for name, body in liberty_groups(text, "cell"):
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        pins = {}
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
        if re.search(r"\bff\s*\(", body):
            kind = "registers"
        elif re.search(r"\blatch\s*\(|clock_gating_integrated_cell|statetable", body):
            kind = "latches, clock gates"
        else:
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            functions = [function for direction, function in pins.values() if direction == "output" and function]
            kind = combinational_class(functions[0], inputs) if functions else "ties"
        cells[name] = {"area": float(area.group(1)) if area else 0.0, "class": kind,
                       "outputs": {pin for pin, (direction, _) in pins.items() if direction == "output"}}
    if not cells:
        raise ValueError(f"no cells in {path}")
    return cells


# RTL instantiations

def module_text(files, module):
    for path in files:
        text = open(path).read()
        match = re.search(r"^module\s+" + module + r"\b.*?^endmodule", text, re.S | re.M)
        if match:
            return path, match.group(0)
    raise ValueError(f"module {module} is in no RTL file")


def instance(text, name):
    pattern = r"\b(\w+)\s*(?:#\s*\((?P<params>(?:[^()]|\([^()]*\))*)\))?\s*\b" + name + r"\s*\((?P<ports>.*?)\);"
    match = re.search(pattern, text, re.S)
    if match is None:
        raise ValueError(f"no instance {name}")
    params = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", match.group("params") or ""))
    ports = dict(re.findall(r"\.(\w+)\s*\(\s*([\w.]+)\s*\)", match.group("ports")))
    return match.group(1), params, ports


def gated_clocks(text, clocks):
    # Follow a clock through the clock gates of its module
    gated = {}
    for match in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", text):
        _, _, ports = instance(text, match.group(1))
        if ports.get("clk") in clocks and "gated_clk" in ports:
            gated[ports["gated_clk"]] = clocks[ports["clk"]]
    return gated


def wrapper(files, module, params, tied, work):
    _, text = module_text(files, module)
    header = text[:text.index(");") + 2]
    for name, value in params.items():
        header, count = re.subn(r"(parameter\s+(?:\w+\s+)?" + name + r"\s*=\s*)[^,)\s]+", r"\g<1>" + value, header)
        if count != 1:
            raise ValueError(f"parameter {name} of {module} not found")
    top = f"{module}_as_built"
    header = re.sub(r"^module\s+" + module + r"\b", "module " + top, header)
    settings = ", ".join(f".{name}({value})" for name, value in params.items())
    settings = f" #({settings})" if settings else ""
    connections = "".join(f".{port}({value}), " for port, value in tied.items())
    path = os.path.join(work, f"{top}.sv")
    with open(path, "w") as out:
        out.write(f"// {module} with the parameters of its instance\n\n{header}\n\n")
        out.write(f"  {module}{settings} u_unit ({connections}.*);\n\nendmodule\n")
    return top, path


def write_sdc(path, clocks, periods, inputs_held):
    lines = ["# Unit constraints", ""]
    for name in sorted(set(clocks.values())):
        ports = " ".join(port for port, clock in clocks.items() if clock == name)
        period = periods[name]
        target = f"[get_ports {{{ports}}}]" if ports else ""
        lines.append(f"create_clock -name {name} -period {period} {target}".rstrip())
        lines.append(f"set_clock_uncertainty -setup {round(0.03 * period, 4)} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold 0.05 [get_clocks {name}]")
    lines.append("")

    for port in inputs_held:
        lines.append(f"set_case_analysis 0 [get_ports {port}]")
    lines.append("set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]")
    lines.append("set_load 0.020 [all_outputs]")
    lines.append("set_max_fanout 8 [current_design]")
    lines.append("set_timing_derate -early 0.95")
    lines.append("set_timing_derate -late 1.05")
    lines.append("")

    # Give the boundary a whole period, since units meet register to register
    names = sorted(set(clocks.values()))
    for index, name in enumerate(names):
        option = "" if index == 0 else " -add_delay"
        lines.append(f"set_input_delay 0{option} -clock {name} [all_inputs -no_clocks]")
        lines.append(f"set_output_delay 0{option} -clock {name} [all_outputs]")
    for launch, capture in itertools.permutations(names, 2):
        if {launch, capture} != {"clk_core", "clk_cfg"}:
            lines.append(f"set_max_delay {periods['clk_core']} -ignore_clock_latency "
                         f"-from [get_clocks {launch}] -to [get_clocks {capture}]")
            lines.append(f"set_false_path -hold -from [get_clocks {launch}] -to [get_clocks {capture}]")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Netlist

def read_netlist(path, cells, macros):
    text = open(path).read()
    instances = []
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S | re.M):
        cell = match.group(1)
        if cell not in cells and cell not in macros:
            continue
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances.append((cell, name, pins))
    if not instances:
        raise ValueError(f"no cells in {path}")
    outputs = set()
    for declared in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text, re.M):
        if declared.group(1) is None:
            outputs.add(declared.group(3))
        else:
            high, low = int(declared.group(1)), int(declared.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{declared.group(3)}[{bit}]")
    for assigned in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        outputs.add(assigned.group(2))
    return instances, outputs


def measure(instances, cells, macros):
    figures = {"cells": 0, "area": 0.0, "registers": 0, "logic": 0, "classes": Counter()}
    for cell, _, _ in instances:
        if cell in macros:
            continue
        kind = cells[cell]["class"]
        figures["cells"] += 1
        figures["area"] += cells[cell]["area"]
        figures["classes"][kind] += 1
        if kind == "registers":
            figures["registers"] += 1
        if kind not in ("buffers", "ties"):
            figures["logic"] += 1
    return figures


def idle_registers(instances, outputs, cells):
    # List registers that nothing reads, that hold a constant, or that copy another register
    readers = Counter()
    constants = set()
    for cell, name, pins in instances:
        lib = cells.get(cell)
        for pin, net in pins.items():
            if lib is None or pin not in lib["outputs"]:
                readers[net] += 1
            elif lib["class"] == "ties":
                constants.add(net)
    unread, constant, copies = [], [], defaultdict(list)
    for cell, name, pins in instances:
        if cells.get(cell, {}).get("class") != "registers":
            continue
        q = pins.get("Q")
        if q is not None and readers[q] == 0 and q not in outputs:
            unread.append(name)
        data = pins.get("D", "")
        if data in constants or re.fullmatch(r"1'b[01]", data) or data == q:
            constant.append(name)
        copies[(cell, data, pins.get("CLK"), pins.get("RESET_B"))].append(name)
    duplicates = [names[1:] for names in copies.values() if len(names) > 1]
    return unread, constant, [name for group in duplicates for name in group]


def group_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def cones(instances, outputs, cells):
    # Give each logic cell to the register group, macro or output whose input cone holds it
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        lib = cells.get(cell)
        if lib is None or lib["class"] == "registers":
            continue
        for pin, net in pins.items():
            if pin in lib["outputs"]:
                driver[net] = index
    sinks = defaultdict(set)
    for cell, name, pins in instances:
        lib = cells.get(cell)
        if lib is not None and lib["class"] not in ("registers",):
            continue
        group = group_name(name) if lib is not None else name
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B"):
                continue
            for part in net.strip("{} ").split(","):
                sinks[group].add(part.strip())
    sinks["outputs"].update(outputs)
    owners = defaultdict(set)
    for group, nets in sinks.items():
        stack = [driver[net] for net in nets if net in driver]
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            owners[index].add(group)
            cell, _, pins = instances[index]
            for pin, net in pins.items():
                if pin not in cells[cell]["outputs"] and net in driver:
                    stack.append(driver[net])
    registers = Counter(group_name(name) for cell, name, _ in instances
                        if cells.get(cell, {}).get("class") == "registers")
    logic = Counter()
    shared = 0
    for index, groups in owners.items():
        if len(groups) == 1:
            logic[next(iter(groups))] += 1
        else:
            shared += 1
    return registers, logic, shared


def synthesize(command, top, files, sdc, work, threads):
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, DESIGN_TOP=top, SYNTH_OUT=work, SYNTH_THREADS=str(threads),
                       SYNTH_SDC=sdc, RTL_FILES=" ".join(files))
    with open(os.path.join(work, "synth.log"), "w") as log_file:
        result = subprocess.run(command, shell=True, env=environment, stdout=log_file,
                                stderr=subprocess.STDOUT)
    netlist = os.path.join(work, f"{top}.v")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise RuntimeError(f"synthesis of {top} failed, see {work}/synth.log")
    return netlist


def owner(name):
    for unit in UNIT_INSTANCES:
        if name.startswith(unit + "."):
            return unit[2:]
    return TOP


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,.0f}"


def changed_units(before, after):
    """Modules whose text differs between two designs, or that only the second has."""
    changed = []
    for path in after["files"]:
        for module in re.findall(r"^module\s+(\w+)", open(path).read(), re.M):
            try:
                _, old = module_text(before["files"], module)
            except ValueError:
                old = None
            _, text = module_text(after["files"], module)
            if old != text:
                changed.append(module)
    return changed


def unit_context(files, module, periods):
    """Parameters, clocks and held test inputs of a module's first instance."""
    for path in files:
        text = open(path).read()
        for parent in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            match = re.search(r"^\s*" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(",
                              parent.group(0), re.M)
            if match:
                _, params, ports = instance(parent.group(0), match.group(1))
                clocks = {port: signal for port, signal in ports.items() if signal in periods}
                held = [port for port, signal in ports.items() if signal in TEST_INPUTS]
                return params, clocks, held
    return {}, {}, []


def compare(args, cells):
    """Size of the changed units alone, before and after a change, and of the flat top."""
    before = json.load(open(args.before))
    after = json.load(open(args.design))
    periods = {clock["port"]: clock["period_ns"] for clock in after["clocks"]}
    macros = set(after["macros"])
    changed = changed_units(before, after)
    if not changed:
        raise ValueError(f"{args.design} changes no module of {args.before}")
    log(f"changed modules: {', '.join(changed)}")

    def run(label, design, module):
        files = design["files"]
        params, clocks, held = unit_context(files, module, periods) if module != TOP else ({}, {}, [])
        work = os.path.join(args.work, label, module)
        os.makedirs(work, exist_ok=True)
        top, extra = module, []
        if params:
            top, path = wrapper(files, module, params, {}, work)
            extra = [path]
        sdc = args.sdc
        if module != TOP:
            sdc = os.path.join(work, f"{module}.sdc")
            write_sdc(sdc, clocks or {"": "clk_core"}, periods, held)
        log(f"synthesizing {module} ({label})")
        instances, _ = read_netlist(synthesize(args.synthesize, top, files + extra, sdc, work, args.threads),
                                    cells, macros)
        figures = measure(instances, cells, macros)
        log(f"{module} ({label}): {figures['cells']} cells, {figures['registers']} registers")
        return figures

    # Size a changed module inside another changed unit with that unit,
    # since it may not synthesize alone
    def parents(module):
        found = []
        for path in after["files"]:
            for parent in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", open(path).read(), re.S | re.M):
                if re.search(r"^\s*" + module + r"\s*(?:#\s*\(|\w+\s*\()", parent.group(0), re.M):
                    found.append(parent.group(1))
        return found

    units = []
    for module in changed:
        inside = [parent for parent in parents(module) if parent in changed and parent != TOP]
        if module == TOP:
            continue
        if inside:
            log(f"{module} is sized within {', '.join(inside)}")
            continue
        units.append(module)

    rows = []
    for module in units + [TOP]:
        old = None
        try:
            module_text(before["files"], module)
            old = run("before", before, module)
        except ValueError:
            pass
        new = run("after", after, module)
        label = f"``{module}``" + (", flat" if module == TOP else "")
        if old is None:
            rows.append([label, "new", number(new["cells"]), number(new["registers"]), f"+{number(new['cells'])}",
                         f"+{number(new['area'])}"])
        else:
            rows.append([label, f"{number(old['cells'])} ({number(old['registers'])} registers)",
                         number(new["cells"]), number(new["registers"]),
                         f"{new['cells'] - old['cells']:+,}", f"{new['area'] - old['area']:+,.0f}"])
    out = [f".. Generated by scripts/unit_size.py --before {args.before} --design {args.design}; "
           "do not edit by hand.", "",
           table(["Unit", "Cells before", "Cells after", "Registers after", "Cells added", "Area added (um2)"],
                 rows)]
    print("\n".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/demod_func.sdc")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--synthesize", required=True, help="synthesis command, run by the shell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--before", help="design before a change: size only the units that it changes")
    args = parser.parse_args()

    if args.before:
        cells = read_liberty(args.liberty)
        os.makedirs(args.work, exist_ok=True)
        return compare(args, cells)

    design = json.load(open(args.design))
    files = design["files"]
    macros = set(design["macros"])
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    cells = read_liberty(args.liberty)
    os.makedirs(args.work, exist_ok=True)
    log(f"{len(cells)} Liberty cells, {len(files)} RTL files")

    # Synthesize the whole block as the flow does
    log(f"synthesizing {TOP}")
    netlist = synthesize(args.synthesize, TOP, files, args.sdc, os.path.join(args.work, TOP), args.threads)
    flat_instances, flat_outputs = read_netlist(netlist, cells, macros)
    flat = measure(flat_instances, cells, macros)
    flat_registers = Counter(owner(name) for cell, name, _ in flat_instances
                             if cells.get(cell, {}).get("class") == "registers")
    log(f"{TOP}: {flat['cells']} cells, {flat['registers']} registers")

    # Resolve each module's clocks, parameters and test inputs through its parents
    _, top_text = module_text(files, TOP)
    contexts = {}
    for name in UNIT_INSTANCES:
        module, params, ports = instance(top_text, name)
        clocks = {port: signal for port, signal in ports.items() if signal in periods}
        held = [port for port, signal in ports.items() if signal in TEST_INPUTS]
        contexts[module] = (params, clocks, held)
    for module, parent, name, _ in BLOCKS:
        _, parent_text = module_text(files, parent)
        _, params, ports = instance(parent_text, name)
        parent_clocks, parent_held = dict(contexts[parent][1]), contexts[parent][2]
        parent_clocks.update(gated_clocks(parent_text, parent_clocks))
        clocks = {port: parent_clocks[signal] for port, signal in ports.items() if signal in parent_clocks}
        held = [port for port, signal in ports.items() if signal in parent_held]
        contexts.setdefault(module, (params, clocks, held))
        contexts[(module, parent)] = (params, clocks, held)
    for module, name, _ in TOP_PIECES:
        _, params, ports = instance(top_text, name)
        contexts[module] = (params, {port: signal for port, signal in ports.items() if signal in periods}, [])

    def run(label, module, params, clocks, held):
        work = os.path.join(args.work, label)
        os.makedirs(work, exist_ok=True)
        top, extra = module, []
        if params or module in TIED:
            top, path = wrapper(files, module, params, TIED.get(module, {}), work)
            extra = [path]
        sdc = os.path.join(work, f"{label}.sdc")
        write_sdc(sdc, clocks or {"": "clk_core"}, periods, held)
        log(f"synthesizing {label}")
        instances, outputs = read_netlist(synthesize(args.synthesize, top, files + extra, sdc, work,
                                                     args.threads), cells, macros)
        figures = measure(instances, cells, macros)
        figures["cones"] = cones(instances, outputs, cells)
        log(f"{label}: {figures['cells']} cells, {figures['registers']} registers")
        return figures

    # Synthesize each unit alone with the parameters that demod gives it
    units = {}
    for name in UNIT_INSTANCES:
        module = name[2:]
        units[module] = run(module, module, *contexts[module])
    params, clocks, held = contexts["equalizer"]
    taps = int(params.get("TAPS", ESTIMATE_TAPS))
    planned = run(f"equalizer_taps{ESTIMATE_TAPS}", "equalizer", dict(params, TAPS=str(ESTIMATE_TAPS)),
                  clocks, held)

    blocks = []
    for module, parent, name, count in BLOCKS:
        params, clocks, held = contexts[(module, parent)]
        label = module + "".join(f"_{key.lower()}{value}" for key, value in params.items())
        figures = run(label, module, params, clocks, held)
        if count == "TAPS":
            count = taps
        blocks.append((module, params, parent, count, figures))
    pieces = [(module, count, run(module, module, *contexts[module])) for module, _, count in TOP_PIECES]

    # Nest the per-parent counts: booth_mult in a tap counts once per tap
    per_unit = {}
    for module, params, parent, count, figures in blocks:
        unit = parent
        total = count
        while unit not in units:
            owner_block = next(block for block in blocks if block[0] == unit)
            total *= owner_block[3]
            unit = owner_block[2]
        per_unit[(module, parent)] = (unit, total)

    # Print the tables
    total_units = sum(figures["cells"] for figures in units.values())
    glue = flat["cells"] - total_units
    out = [f".. Generated by scripts/unit_size.py from {TOP} and its units synthesized alone; "
           "do not edit by hand.", ""]

    rows = []
    for name in UNIT_INSTANCES:
        module = name[2:]
        figures = units[module]
        estimate = ESTIMATES[module]
        note = f" at {ESTIMATE_TAPS} taps" if module == "equalizer" else ""
        over = 100.0 * (figures["cells"] - estimate) / estimate
        rows.append([f"``{module}``", number(estimate) + note, number(figures["cells"]),
                     number(figures["area"]), number(figures["registers"]),
                     number(flat_registers[module]), f"{over:+.0f}%"])
    figures = planned
    over = 100.0 * (figures["cells"] - ESTIMATES["equalizer"]) / ESTIMATES["equalizer"]
    rows.append([f"``equalizer`` at {ESTIMATE_TAPS} taps", number(ESTIMATES["equalizer"]),
                 number(figures["cells"]), number(figures["area"]), number(figures["registers"]),
                 "", f"{over:+.0f}%"])
    rows.append(["Sum of the units", number(sum(ESTIMATES.values())), number(total_units),
                 number(sum(figures["area"] for figures in units.values())),
                 number(sum(figures["registers"] for figures in units.values())),
                 number(sum(flat_registers[name[2:]] for name in UNIT_INSTANCES)), ""])
    rows.append([f"``{TOP}`` top level and unit boundaries", number(WRAPPERS_ESTIMATE) + " (wrappers)",
                 number(glue), number(flat["area"] - sum(figures["area"] for figures in units.values())),
                 "", number(flat_registers[TOP]),
                 f"{100.0 * (glue - WRAPPERS_ESTIMATE) / WRAPPERS_ESTIMATE:+.0f}%"])
    rows.append([f"``{TOP}``, flat", number(sum(ESTIMATES.values()) + WRAPPERS_ESTIMATE),
                 number(flat["cells"]), number(flat["area"]), number(flat["registers"]),
                 number(flat["registers"]), ""])
    out.append(table(["Unit", "Estimate", "Cells", "Area (um2)", "Registers", "Registers in the flat netlist",
                      "Over"], rows))

    rows = []
    for module, params, parent, count, figures in blocks:
        unit, total = per_unit[(module, parent)]
        setting = ", ".join(f"{key} {value}" for key, value in params.items())
        label = f"``{module}``" + (f" ({setting})" if setting else "")
        rows.append([label, f"``{parent}``", str(total), number(figures["cells"]),
                     number(figures["registers"]), number(total * figures["cells"])])
    for module, count, figures in pieces:
        rows.append([f"``{module}``", f"``{TOP}``", str(count), number(figures["cells"]),
                     number(figures["registers"]), number(count * figures["cells"])])
    step = (planned["cells"] - units["equalizer"]["cells"]) / (ESTIMATE_TAPS - taps)
    rows.append([f"One tap more, (``equalizer`` at {ESTIMATE_TAPS} - at {taps}) / {ESTIMATE_TAPS - taps}",
                 "``equalizer``", "", number(step), "", ""])
    out.append(table(["Block alone", "In", "Instances in the block", "Cells each", "Registers each",
                      "Cells in all"], rows))

    rows = []
    for name in UNIT_INSTANCES:
        module = name[2:]
        classes = units[module]["classes"]
        rows.append([f"``{module}``"] + [number(classes[kind]) for kind in CLASSES])
    rows.append([f"``{TOP}``, flat"] + [number(flat["classes"][kind]) for kind in CLASSES])
    out.append(table(["Unit"] + [kind[0].upper() + kind[1:] for kind in CLASSES], rows))

    # Show where the cells of each unit over its estimate go
    rows = []
    over_units = [module for module in (name[2:] for name in UNIT_INSTANCES)
                  if units[module]["cells"] > 1.25 * ESTIMATES[module]]
    cases = [(module, units[module]) for module in over_units]
    for label, figures in cases:
        registers, logic, shared = figures["cones"]
        groups = sorted(set(registers) | set(logic), key=lambda group: -(registers[group] + logic[group]))
        shown = groups[:GROUPS_SHOWN]
        for group in shown:
            rows.append([f"``{label}``", f"``{group}``", number(registers[group]), number(logic[group]),
                         number(registers[group] + logic[group])])
        rest_registers = sum(registers[group] for group in groups[GROUPS_SHOWN:])
        rest_logic = sum(logic[group] for group in groups[GROUPS_SHOWN:])
        rows.append([f"``{label}``", f"{len(groups) - len(shown)} other groups",
                     number(rest_registers), number(rest_logic), number(rest_registers + rest_logic)])
        rows.append([f"``{label}``", "logic shared between groups", "", number(shared), number(shared)])
    out.append(table(["Unit", "Register group, macro or outputs", "Registers", "Logic cells in its cone alone",
                      "Cells"], rows))

    unread, constant, copies = idle_registers(flat_instances, flat_outputs, cells)
    rows = []
    for label, names in (("Output read by nothing", unread), ("Constant data input", constant),
                         ("Same data, clock and reset as another register", copies)):
        by_unit = Counter(owner(name) for name in names)
        listed = ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())) or "none"
        examples = ", ".join(f"``{name}``" for name in sorted(names)[:3])
        rows.append([label, str(len(names)), listed, examples])
    out.append(table([f"Registers of the flat ``{TOP}``", "Count", "By unit", "For example"], rows))

    print("\n".join(out))
    log(f"{TOP} {flat['cells']} cells, units {total_units}, top level and boundaries {glue}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError, StopIteration) as error:
        print(f"unit size: {error}", file=sys.stderr)
        sys.exit(1)
