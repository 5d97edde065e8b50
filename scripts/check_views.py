#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
# Pin layer of each edge: Metal2 runs upright to the south and north edges,
# Metal3 sideways to the west and east edges
EDGE_LAYERS = {"south": "Metal2", "north": "Metal2", "west": "Metal3", "east": "Metal3"}
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORNER_FACTORS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}
NOMINAL_CORNER = "typ_1p20V_25C"
FILE_NAME = re.compile(r"[\w./$-]+\.(?:tcl|sdc|lib|lef|v|sv|spef|gds|def|odb|db)\b")


class ViewError(Exception):
    pass


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) <= int(low) else -1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


# Read the netlist ports
def netlist_ports(path, top):
    text = path.read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path.name}: no module {top}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in expand(name, high or None, low or None):
                ports[bit] = direction
    if not ports:
        raise ViewError(f"{path.name}: module {top} declares no port")
    return ports


# Read the LEF pins and obstructions of the macro
def lef_pins(path, top):
    lines = path.read_text(errors="replace").splitlines()
    macro = None
    pins = {}
    pin = None
    layer = None
    size = None
    obstructions = {}
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin is not None:
                pin["layers"].add(layer)
                pin["rects"].append((layer, box))
            elif in_obstruction:
                obstructions[layer].append(box)
        elif keyword == "POLYGON" and pin is not None:
            pin["layers"].add(layer)
        elif keyword == "END" and len(words) > 1 and words[1] == top:
            macro = None
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif keyword == "END" and in_obstruction:
            in_obstruction = False
    if not pins:
        raise ViewError(f"{path.name}: no pins of macro {top}")
    if size is None:
        raise ViewError(f"{path.name}: macro {top} has no SIZE")
    return pins, size, obstructions


# Name the outline edge that a pin shape lies on
def pin_edge(box, size):
    width, height = size
    left, bottom, right, top = box
    edges = []
    if abs(bottom) < 1e-6:
        edges.append("south")
    if abs(top - height) < 1e-6:
        edges.append("north")
    if abs(left) < 1e-6:
        edges.append("west")
    if abs(right - width) < 1e-6:
        edges.append("east")
    return edges


# Parse Liberty into nested groups
def liberty_groups(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    tokens = []
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ViewError(f"{path.name}: unreadable text at line {line}")
            break
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        if value is not None:
            tokens.append(value)

    root = {"type": "root", "args": [], "groups": [], "attributes": {}}
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise ViewError(f"{path.name}: unbalanced braces")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError(f"{path.name}: file ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1]["attributes"][word] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise ViewError(f"{path.name}: unclosed parenthesis after {word}")
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"type": word, "args": args, "groups": [], "attributes": {}}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attributes"].setdefault(word, args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ViewError(f"{path.name}: unexpected '{word} {following}'")
    if len(stack) != 1:
        raise ViewError(f"{path.name}: file ends inside group {stack[-1]['type']}")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path.name}: expected one library group, found {len(libraries)}")
    return libraries[0]


def table_values(group):
    values = []
    for text in group["attributes"].get("values", []):
        values.extend(float(item) for item in text.replace(",", " ").split())
    return values


# Collect the cell's pins and its clock-to-output delay
def liberty_view(path, top, sample_pin, sample_clock):
    library = liberty_groups(path)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path.name}: no cell {top}")
    cell = cells[0]
    bus_types = {}
    for group in library["groups"]:
        if group["type"] == "type" and group["args"]:
            attributes = group["attributes"]
            bus_types[group["args"][0]] = (attributes.get("bit_from"), attributes.get("bit_to"))
    pins = {}
    sample = []

    def add_pin(name, group):
        direction = group["attributes"].get("direction")
        if direction is None:
            raise ViewError(f"{path.name}: pin {name} has no direction")
        pins[name] = direction
        if name != sample_pin:
            return
        for timing in group["groups"]:
            attributes = timing["attributes"]
            if timing["type"] != "timing" or attributes.get("related_pin") != sample_clock:
                continue
            if attributes.get("timing_type") != "rising_edge":
                continue
            delays = [table_values(table) for table in timing["groups"] if table["type"] in ("cell_rise", "cell_fall")]
            delays = [min(values) for values in delays if values]
            if delays:
                sample.append(max(delays))

    for group in cell["groups"]:
        if group["type"] == "pin":
            for name in group["args"]:
                add_pin(name, group)
        elif group["type"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in bus_types:
                raise ViewError(f"{path.name}: bus {group['args'][0]} has an unknown bus_type")
            high, low = bus_types[bus_type]
            bits = expand(group["args"][0], high, low)
            for bit in bits:
                pins[bit] = group["attributes"].get("direction")
            for member in group["groups"]:
                if member["type"] == "pin":
                    for name in member["args"]:
                        add_pin(name, member | {"attributes": group["attributes"] | member["attributes"]})
    if not sample:
        raise ViewError(f"{path.name}: no rising_edge arc from {sample_clock} to {sample_pin}")
    area = float(cell["attributes"].get("area", "nan"))
    return pins, max(sample), area


# Sum the SPEF capacitance and resistance
def spef_totals(path):
    units = {}
    capacitance = 0.0
    resistance = 0.0
    nets = 0
    section = None
    with path.open(errors="replace") as source:
        for line in source:
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                words = line.split()
                if len(words) != 3:
                    raise ViewError(f"{path.name}: unreadable {line.strip()}")
                units[words[0][1:]] = f"{words[1]} {words[2].upper()}"
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise ViewError(f"{path.name}: unreadable {line.strip()}")
                capacitance += float(words[2])
                nets += 1
            elif line.startswith("*RES"):
                section = "resistance"
            elif line.startswith("*"):
                section = None
            elif section == "resistance" and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise ViewError(f"{path.name}: unreadable resistor {line.strip()}")
                resistance += float(words[3])
    if nets == 0:
        raise ViewError(f"{path.name}: no net")
    # Hold every file to the customary units, so that a reader that ignores them still reads the corner
    for name, expected in (("C_UNIT", "1 PF"), ("R_UNIT", "1 OHM")):
        if units.get(name) != expected:
            raise ViewError(f"{path.name}: *{name} is {units.get(name, 'missing')}, expected {expected}")
    return capacitance, resistance, nets


# Read a Liberty file alone in the layout tool
def layout_reads(layout, work, path, top):
    if not layout:
        raise ViewError("no layout tool given (--layout)")
    work.mkdir(parents=True, exist_ok=True)
    script = work / f"read_{path.stem}.tcl"
    script.write_text(f"read_liberty {{{path.resolve()}}}\n"
                      f"puts \"liberty: [llength [get_lib_cells */{top}]] cell {top}\"\n")
    try:
        result = subprocess.run(shlex.split(layout) + [str(script)], capture_output=True, text=True,
                                timeout=300, env=os.environ)
    except FileNotFoundError as error:
        raise ViewError(f"the layout tool is missing ({error})")
    except subprocess.TimeoutExpired:
        raise ViewError("the layout tool took over 300 s")
    output = result.stdout + result.stderr
    (work / f"read_{path.stem}.log").write_text(output)
    errors = [line for line in output.splitlines() if "ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or f"liberty: 1 cell {top}" not in output:
        raise ViewError(f"the layout tool does not read it alone (exit {result.returncode}): "
                        + ("; ".join(errors[:2]) or output.strip()[-200:]))


# Check that a constraint file stands alone
def sdc_view(path, clocks):
    problems = []
    latencies = {}
    created = set()
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if "/opt" in line:
            problems.append(f"line {number} names /opt")
        code = "" if line.lstrip().startswith("#") else line.strip()
        if re.match(r"(source|read_\w+|include)\b", code):
            problems.append(f"line {number} reads another file")
        if FILE_NAME.search(line):
            problems.append(f"line {number} names a file ({FILE_NAME.search(line).group(0)})")
        if "-reference_pin" in code:
            problems.append(f"line {number} counts a port delay from a register pin")
        match = re.match(r"create_clock\b.*-name\s+(\S+)", code)
        if match:
            created.add(match.group(1))
        match = re.match(r"set_clock_latency\s+(-min|-max)\s+([\d.]+)\s+\[get_clocks \{(\S+)\}\]", code)
        if match:
            latencies.setdefault(match.group(3), {})[match.group(1)[1:]] = float(match.group(2))
    for clock in clocks:
        if clock not in created:
            problems.append(f"no create_clock for {clock}")
        elif set(latencies.get(clock, {})) != {"min", "max"}:
            problems.append(f"no minimum and maximum latency for {clock}")
    if problems:
        raise ViewError(f"{path.name}: " + "; ".join(problems[:5]) + (" ..." if len(problems) > 5 else ""))
    return latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/views"))
    parser.add_argument("--top", default="demod")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"],
                        help="slowest first, fastest last")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_cfg", "clk_adc", "clk_fec"])
    parser.add_argument("--sample-pin", default="m_axis_tvalid")
    parser.add_argument("--sample-clock", default="clk_fec")
    parser.add_argument("--layout", help="layout tool command, to read each Liberty file alone")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the layout tool's scripts and logs")
    options = parser.parse_args()
    work = options.work or options.views / "check"

    views = options.views
    top = options.top
    slow, fast = options.corners[0], options.corners[-1]
    failures = []
    figures = {}
    outline = {}

    def step(name, action):
        print(f"check views: {name}", flush=True)
        try:
            return action()
        except (ViewError, OSError, ValueError, RuntimeError) as error:
            failures.append(f"{name}: {error}")
            print(f"check views: FAIL {error}", flush=True)
            return None

    # Check that every view exists
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    names += [f"{top}_{corner}.{suffix}" for corner in options.corners for suffix in ("lib", "spef")]
    names += [f"{top}_{mode}.sdc" for mode in options.modes]

    def present():
        missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
        if missing:
            raise ViewError("missing or empty: " + ", ".join(missing))
        for name in names:
            print(f"  {name:32s} {(views / name).stat().st_size / 1e6:10.3f} MB")

    step("files", present)

    # Compare the abstract with the netlist
    ports = step("netlist ports", lambda: netlist_ports(views / f"{top}.v", top))

    def abstract():
        pins, size, obstructions = lef_pins(views / f"{top}.lef", top)
        signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        problems = []
        if ports is not None:
            for name in sorted(set(ports) - set(signal)):
                problems.append(f"port {name} has no pin")
            for name in sorted(set(signal) - set(ports)):
                problems.append(f"pin {name} is no port")
            for name in sorted(set(ports) & set(signal)):
                if signal[name]["direction"] != ports[name]:
                    problems.append(f"pin {name} is {signal[name]['direction']}, port is {ports[name]}")
        edges = {}
        for name, pin in signal.items():
            if not pin["rects"] or len(pin["layers"]) != 1:
                problems.append(f"pin {name} on {sorted(pin['layers']) or 'no layer'}")
                continue
            for layer, box in pin["rects"]:
                touched = pin_edge(box, size)
                if not touched:
                    problems.append(f"pin {name} lies off the outline's edges")
                elif not any(EDGE_LAYERS[edge] == layer for edge in touched):
                    problems.append(f"pin {name} on {layer} at the {touched[0]} edge, expected "
                                    f"{EDGE_LAYERS[touched[0]]}")
                else:
                    edges[touched[0]] = edges.get(touched[0], 0) + 1
        uses = sorted(pin["use"] for pin in supply.values())
        if uses != ["GROUND", "POWER"]:
            problems.append(f"supply pins {sorted(supply)} are not one power and one ground pin")
        for name, pin in supply.items():
            if pin["layers"] != {SUPPLY_LAYER}:
                problems.append(f"supply pin {name} on {sorted(pin['layers']) or 'no layer'}")
        if sorted(obstructions) != sorted(OBSTRUCTION_LAYERS):
            problems.append(f"obstructions on {sorted(obstructions) or 'no layer'}, expected {', '.join(OBSTRUCTION_LAYERS)}")
        outline_box = (0.0, 0.0, size[0], size[1])
        for layer, boxes in sorted(obstructions.items()):
            if not any(all(abs(a - b) < 1e-6 for a, b in zip(box, outline_box)) for box in boxes):
                problems.append(f"obstruction on {layer} does not cover the outline")
        outline["lef"] = size
        chip_shapes = [name for name, pin in pins.items() if CHIP_LAYER in pin["layers"]]
        if chip_shapes or CHIP_LAYER in obstructions:
            problems.append(f"shapes on {CHIP_LAYER} ({', '.join(chip_shapes) or 'obstruction'})")
        if problems:
            raise ViewError("; ".join(problems[:6]) + (" ..." if len(problems) > 6 else ""))
        layers = {}
        for pin in signal.values():
            for layer in pin["layers"]:
                layers[layer] = layers.get(layer, 0) + 1
        figures["lef_size_um"] = f"{size[0]:.2f} x {size[1]:.2f}"
        figures["lef_signal_pins"] = len(signal)
        figures["lef_pins_by_edge"] = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
        figures["lef_supply_pins"] = ", ".join(sorted(supply))
        figures["lef_pin_layers"] = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        figures["lef_obstructions"] = ", ".join(sorted(obstructions))

    step("abstract", abstract)

    # Compare the timing models
    delays = {}
    for corner in options.corners:
        def model(corner=corner):
            pins, delay, area = liberty_view(views / f"{top}_{corner}.lib", top, options.sample_pin, options.sample_clock)
            problems = []
            if ports is not None:
                for name in sorted(set(ports) - set(pins)):
                    problems.append(f"port {name} has no pin")
                for name in sorted(set(pins) - set(ports)):
                    problems.append(f"pin {name} is no port")
                for name in sorted(set(ports) & set(pins)):
                    if pins[name] != ports[name]:
                        problems.append(f"pin {name} is {pins[name]}, port is {ports[name]}")
            if problems:
                raise ViewError("; ".join(problems[:6]) + (" ..." if len(problems) > 6 else ""))
            delays[corner] = delay
            figures[f"lib_{corner}_pins"] = len(pins)
            figures[f"lib_{corner}_area_um2"] = f"{area:.0f}"
            figures[f"lib_{corner}_{options.sample_clock}_to_{options.sample_pin}_ns"] = f"{delay:.4f}"

        step(f"timing model {corner}", model)
        step(f"timing model {corner} in the layout tool",
             lambda corner=corner: layout_reads(options.layout, work, views / f"{top}_{corner}.lib", top))

    def corner_order():
        if slow not in delays or fast not in delays:
            raise ViewError("a model was not read")
        if not delays[fast] < delays[slow]:
            raise ViewError(f"{options.sample_clock} to {options.sample_pin} is {delays[fast]:.4f} ns at {fast} "
                            f"against {delays[slow]:.4f} ns at {slow}; the fast model carries slow delays")

    step("clock-to-output by corner", corner_order)

    # Compare the parasitics
    totals = {}
    for corner in options.corners:
        def parasitics(corner=corner):
            total, resistance, nets = spef_totals(views / f"{top}_{corner}.spef")
            totals[corner] = (total, resistance)
            figures[f"spef_{corner}"] = f"{nets} nets, {total:.4g} pF, {resistance / 1e6:.4g} Mohm"

        step(f"parasitics {corner}", parasitics)

    def parasitic_order():
        if slow not in totals or fast not in totals:
            raise ViewError("a parasitics file was not read")
        if not totals[fast][0] < totals[slow][0]:
            raise ViewError(f"{totals[fast][0]:.4g} pF at {fast} against {totals[slow][0]:.4g} pF at {slow}")

    step("capacitance by corner", parasitic_order)

    # Hold each corner to the sign-off's factor on capacitance, with resistance unscaled
    def corner_factors():
        if NOMINAL_CORNER not in totals:
            raise ViewError(f"no {NOMINAL_CORNER} parasitics to scale from")
        nominal_capacitance, nominal_resistance = totals[NOMINAL_CORNER]
        problems = []
        for corner, (capacitance, resistance) in totals.items():
            if corner not in CORNER_FACTORS:
                problems.append(f"no capacitance factor for {corner}")
                continue
            factor = capacitance / nominal_capacitance
            figures[f"spef_{corner}_factor"] = f"{factor:.4f}"
            if abs(factor - CORNER_FACTORS[corner]) > 1e-3 * CORNER_FACTORS[corner]:
                problems.append(f"{corner} capacitance is {factor:.4f} times nominal, expected {CORNER_FACTORS[corner]}")
            if abs(resistance - nominal_resistance) > 1e-4 * nominal_resistance:
                problems.append(f"{corner} resistance is {resistance / nominal_resistance:.4f} times nominal, expected 1")
        if problems:
            raise ViewError("; ".join(problems))

    step("corner factors", corner_factors)

    # Check the stand-alone constraints
    for mode in options.modes:
        def constraints(mode=mode):
            latencies = sdc_view(views / f"{top}_{mode}.sdc", options.clocks)
            figures[f"sdc_{mode}_latency_ns"] = ", ".join(
                f"{clock} {values['min']:.3f}-{values['max']:.3f}" for clock, values in sorted(latencies.items()))

        step(f"constraints {mode}", constraints)

    # Check the layout's top cell
    def layout():
        try:
            import klayout.db
        except ImportError as error:
            raise ViewError(f"the GDS reader is missing ({error})")
        gds = klayout.db.Layout()
        gds.read(str(views / f"{top}.gds"))
        tops = [cell.name for cell in gds.top_cells()]
        if tops != [top]:
            raise ViewError(f"top cells {tops}, expected [{top}]")
        box = gds.top_cell().dbbox()
        figures["gds_size_um"] = f"{box.width():.2f} x {box.height():.2f}"
        if "lef" in outline:
            width, height = outline["lef"]
            if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
                raise ViewError(f"GDS outline {box.width():.2f} x {box.height():.2f} um "
                                f"against {width:.2f} x {height:.2f} um in the LEF")

    step("layout", layout)

    print("check views: figures")
    for key, value in figures.items():
        print(f"  {key:45s} {value}")
    if ports is not None:
        directions = [ports[name] for name in ports]
        print(f"  {'netlist_ports':45s} {len(ports)} ({directions.count('input')} in, {directions.count('output')} out)")
    if failures:
        print(f"check views: FAIL, {len(failures)} of the checks failed")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("check views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
