#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

import spare_rule

TARGETS = {
    "core_utilization": 0.53,
    "core_aspect": 1.5,
    "macro_halo": 40.0,
    "macro_channel": 200.0,
    "top_signal_layer": "Metal5",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_DOMAINS = ["clk_core"] * 5 + ["clk_cfg", "clk_adc", "clk_fec"]
CORNER_REACH = 40.0
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbpq?_\d$")
BUFFERS = re.compile(r"sg13g2_(buf|clkbuf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_(inv|clkinv)\w*$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d$")
ROTATED = {"W", "E", "FW", "FE"}
INPUT_REGION = "input_logic"


class CheckError(Exception):
    pass


def progress(text):
    print(f"check floorplan: {text}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    if not settings:
        raise CheckError(f"no settings in {path}")
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise CheckError("no cell views read")
    return macros


def def_statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                    found = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield statement[1:-1] if statement[0] == "-" else statement[:-1]
                statement = []
    if not found:
        raise CheckError(f"{path} has no {section} section")


def optional_statements(path, section):
    try:
        return list(def_statements(path, section))
    except CheckError:
        return None


def read_regions(path, dbu):
    regions = {}
    for words in optional_statements(path, "REGIONS") or []:
        numbers = [float(word) / dbu for word in words[1:] if word not in ("(", ")", "+") and not word.isalpha()]
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        regions[words[0]] = {"boxes": boxes, "members": []}
    for words in optional_statements(path, "GROUPS") or []:
        if "REGION" in words:
            region = words[words.index("REGION") + 1]
            members = words[1:words.index("+")]
            if region in regions:
                regions[region]["members"] += members
    return regions


def read_def(path):
    progress(f"reading {path}")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                break
    if "dbu" not in design or "die" not in design or not design["rows"]:
        raise CheckError(f"{path} lacks UNITS, DIEAREA or ROW statements")
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[0], words[1]
        status = None
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                orient = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}
    for words in def_statements(path, "PINS"):
        name = words[0]
        pin = {"layers": set(), "location": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][name] = pin
    for words in def_statements(path, "NETS"):
        name = words[0]
        connections = []
        layers = set()
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][name] = {"connections": connections, "layers": layers}
    for words in def_statements(path, "SPECIALNETS"):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])
    design["regions"] = read_regions(path, dbu)
    xs = [row[0] / dbu for row in design["rows"]]
    ys = [row[1] / dbu for row in design["rows"]]
    ends = [(row[0] + row[2] * row[3]) / dbu for row in design["rows"]]
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    design["core"] = [min(xs), min(ys), max(ends), max(ys) + row_height]
    progress(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    return design


def cell_area(design, lef, kind):
    total = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise CheckError(f"no view of {component['master']} for {name}")
        if (master["class"] == "BLOCK") == (kind == "macro"):
            total += master["size"][0] * master["size"][1]
    return total


def macros_of(design, lef):
    found = {}
    for name, component in design["components"].items():
        master = lef[component["master"]]
        if master["class"] == "BLOCK":
            x, y = component["location"]
            width, height = master["size"]
            if component["orient"] in ROTATED:
                width, height = height, width
            found[name] = {"box": (x, y, x + width, y + height), "orient": component["orient"]}
    return found


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, good, detail):
        if good:
            self.passed += 1
            progress(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            progress(f"FAIL {name}: {detail}")


def check_outline(report, floorplan, lef):
    core = floorplan["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    cells = cell_area(floorplan, lef, "cell")
    macros = cell_area(floorplan, lef, "macro")
    utilization = (cells + macros) / (width * height)
    report.result("outline", abs(width / height - TARGETS["core_aspect"]) < 0.01,
                  f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    report.result("utilization", abs(utilization - TARGETS["core_utilization"]) < 0.01,
                  f"synthesized cells {cells:.0f} um2 and macros {macros:.0f} um2 fill {100 * utilization:.1f}% of the core")


def check_macros(report, design, lef, settings, derivative=False):
    macros = macros_of(design, lef)
    expected = 4 if derivative else 7
    if len(macros) != expected:
        report.result("macro count", False, f"{len(macros)} macros, {expected} expected")
        return macros
    turned = [name for name, macro in macros.items() if macro["orient"] in ROTATED]
    report.result("macro orientation", not turned,
                  "no macro is turned by 90 degrees" if not turned else f"turned: {', '.join(turned)}")

    def named(part):
        hits = sorted((name for name in macros if part in name), key=lambda name: macros[name]["box"][1])
        if not hits:
            raise CheckError(f"no macro named like {part}")
        return hits

    facing = []
    header = named("header_ram")
    facing.append((header[0], "FS"))
    pilots = named("pilot_ram")
    outs = named("out_ram")
    channel = float(settings["macro_channel"])
    row = 3.78
    if derivative:
        # One pilot macro above the other, and the single out_ram facing north
        facing += [(pilots[0], "FS"), (pilots[1], "N"), (outs[0], "FS")]
        pilot_gap = macros[pilots[1]]["box"][1] - macros[pilots[0]]["box"][3]
        channels = f"pilot channel {pilot_gap:.1f} um"
        gaps = [pilot_gap]
    else:
        facing += [(name, "FS") for name in pilots[:2]] + [(name, "N") for name in pilots[2:]]
        facing += [(outs[0], "FS"), (outs[1], "N")]
        pilot_gap = macros[pilots[2]]["box"][1] - macros[pilots[0]]["box"][3]
        out_gap = macros[outs[1]]["box"][1] - macros[outs[0]]["box"][3]
        channels = f"pilot channel {pilot_gap:.1f} um, output channel {out_gap:.1f} um"
        gaps = [pilot_gap, out_gap]
    wrong = [f"{name} is {macros[name]['orient']}" for name, orient in facing if macros[name]["orient"] != orient]
    report.result("macro facing", not wrong, "pins face their channels" if not wrong else "; ".join(wrong))
    report.result("macro channels", min(gaps) >= channel - row, channels)

    core = design["core"]
    outside = [name for name, macro in macros.items()
               if macro["box"][0] < core[0] - 0.01 or macro["box"][1] < core[1] - 0.01
               or macro["box"][2] > core[2] + 0.01 or macro["box"][3] > core[3] + 0.01]
    report.result("macros in core", not outside, "all inside" if not outside else ", ".join(outside))
    return macros


def check_halos(report, design, lef, macros, settings):
    halo = float(settings["macro_halo"])
    boxes = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in (m["box"] for m in macros.values())]
    intruders = []
    for name, component in design["components"].items():
        master = lef[component["master"]]
        if master["class"] == "BLOCK":
            continue
        x, y = component["location"]
        x1, y1 = x + master["size"][0], y + master["size"][1]
        for box in boxes:
            if x < box[2] - 0.001 and x1 > box[0] + 0.001 and y < box[3] - 0.001 and y1 > box[1] + 0.001:
                intruders.append(name)
                break
    report.result("halos", not intruders,
                  f"no cell within {halo:.0f} um of a macro" if not intruders
                  else f"{len(intruders)} cells in halos, such as {intruders[0]}")


def pin_rule(name):
    if name in ("clk_core", "clk_cfg"):
        return "corner"
    if name == "clk_adc" or name.startswith("in_"):
        return "west"
    if name == "clk_fec" or name.startswith("m_axis_"):
        return "east"
    if name.startswith("s_axil_"):
        return "south west half"
    if name.startswith("rst_"):
        return "south"
    if name in ("test_mode", "scan_en") or name.startswith("scan_in") or name.startswith("scan_out"):
        return "south east half"
    return None


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = pin_rule(name.replace("\\", ""))
        if rule is None:
            misplaced.append(f"{name} has no side")
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        sides = {"west": abs(x - x0) < 1, "east": abs(x - x1) < 1, "south": abs(y - y0) < 1, "north": abs(y - y1) < 1}
        good = {
            "corner": sides["south"] and x - x0 <= CORNER_REACH,
            "west": sides["west"],
            "east": sides["east"],
            "south": sides["south"],
            "south west half": sides["south"] and x < middle,
            "south east half": sides["south"] and x >= middle,
        }[rule]
        if not good:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) is not {rule}")
    report.result("pin sides", not misplaced,
                  "every port on its edge" if not misplaced else f"{len(misplaced)} wrong, such as {misplaced[0]}")


def check_stream_band(report, design, macros, settings):
    """The east pins lie in the output band between the out_ram and pilot buffer halos."""
    halo = float(settings["macro_halo"])
    outs = [macro for name, macro in macros.items() if "out_ram" in name]
    pilots = [macro for name, macro in macros.items() if "pilot_ram" in name]
    if len(outs) != 1 or not pilots:
        report.result("output band", False, "no single out_ram below the pilot buffer")
        return
    band_start = outs[0]["box"][3] + halo
    band_end = min(macro["box"][1] for macro in pilots) - halo
    outside = []
    count = 0
    for name, pin in design["pins"].items():
        plain = name.replace("\\", "")
        if (plain == "clk_fec" or plain.startswith("m_axis_")) and pin["location"] is not None:
            count += 1
            if not band_start - 0.01 <= pin["location"][1] <= band_end + 0.01:
                outside.append(f"{plain} at y {pin['location'][1]:.2f}")
    good = count > 0 and not outside
    report.result("output band", good,
                  f"{count} stream pins in the band {band_start:.2f} to {band_end:.2f} um" if good
                  else f"{len(outside)} of {count} stream pins outside {band_start:.2f} to {band_end:.2f} um"
                       + (f", such as {outside[0]}" if outside else ""))


def edge_order(design):
    x0, y0, x1, y1 = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        if abs(y - y0) < 1:
            edge, along = "south", x
        elif abs(y - y1) < 1:
            edge, along = "north", x
        elif abs(x - x0) < 1:
            edge, along = "west", y
        else:
            edge, along = "east", y
        edges.setdefault(edge, []).append((along, name.replace("\\", "")))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(report, design, frozen_path):
    """Every edge holds the frozen layout's ports in the frozen layout's order."""
    frozen = edge_order(read_def(frozen_path))
    placed = edge_order(design)
    problems = []
    for edge in sorted(set(frozen) | set(placed)):
        before = frozen.get(edge, [])
        after = placed.get(edge, [])
        if before != after:
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            problems.append(f"{edge} edge differs at pin {first} ({len(before)} pins before, {len(after)} now)")
    count = sum(len(names) for names in placed.values())
    report.result("pin order", not problems,
                  f"{count} pins on {len(placed)} edges in the frozen layout's order" if not problems
                  else "; ".join(problems))


def check_input_region(report, design, lef, macros, settings):
    region = design["regions"].get(INPUT_REGION)
    if region is None or not region["boxes"]:
        report.result("input region", False, f"no region {INPUT_REGION}")
        return
    x0 = min(box[0] for box in region["boxes"])
    y0 = min(box[1] for box in region["boxes"])
    x1 = max(box[2] for box in region["boxes"])
    y1 = max(box[3] for box in region["boxes"])
    problems = []
    if abs(x0 - design["core"][0]) > 0.01:
        problems.append(f"starts {x0 - design['core'][0]:.2f} um off the west core edge")
    header = [macro for name, macro in macros.items() if "header_ram" in name]
    halo_top = header[0]["box"][3] + float(settings["macro_halo"]) if header else None
    if halo_top is None or not halo_top - 0.01 <= y0 <= halo_top + 3.78:
        problems.append(f"starts at y {y0:.2f}, not on the header halo")
    for name, pin in design["pins"].items():
        plain = name.replace("\\", "")
        if (plain == "clk_adc" or plain.startswith("in_")) and pin["location"] is not None:
            if not y0 - 0.01 <= pin["location"][1] <= y1 + 0.01:
                problems.append(f"pin {plain} at y {pin['location'][1]:.2f} is not beside it")
    def outside(name):
        component = design["components"].get(name)
        if component is None or component["location"] is None:
            return True
        x, y = component["location"]
        width, height = lef[component["master"]]["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return not any(box[0] - 0.01 <= x and x + width <= box[2] + 0.01
                       and box[1] - 0.01 <= y and y + height <= box[3] + 0.01 for box in region["boxes"])
    fifo = [name for name in design["components"] if name.replace("\\", "").startswith("u_in_fifo.")]
    members = set(region["members"])
    stray = [name for name in fifo if outside(name)] + [name for name in members if outside(name)]
    if not fifo:
        problems.append("no input FIFO cell")
    if stray:
        problems.append(f"{len(set(stray))} of its cells outside, such as {sorted(set(stray))[0]}")
    report.result("input region", not problems,
                  f"{INPUT_REGION} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) holds {len(fifo)} input FIFO cells "
                  f"and {len(members)} members, beside the input pins" if not problems else "; ".join(problems))


def check_layers(report, design, settings):
    top = settings.get("max_signal_layer")
    bottom = settings.get("min_signal_layer")
    good = top == TARGETS["top_signal_layer"] and bottom in SIGNAL_LAYERS
    report.result("routing setting", good, f"signals on {bottom} to {top}")
    used = set()
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            used |= pin["layers"]
    for net in design["nets"].values():
        used |= {layer for layer in net["layers"] if not layer.startswith("via") and not layer.startswith("Via")}
    wires = {layer for layer in used if layer in SIGNAL_LAYERS or layer.startswith("TopMetal")}
    above = sorted(layer for layer in wires if layer not in SIGNAL_LAYERS)
    report.result("signal layers", not above,
                  f"pins and wires on {', '.join(sorted(wires)) or 'no layer'}" if not above
                  else f"signals on {', '.join(above)}")
    chip_layer = "TopMetal2" in design["special_layers"]
    report.result("grid layers", not chip_layer and "TopMetal1" in design["special_layers"],
                  f"grid on {', '.join(sorted(design['special_layers']))}")


def check_spares(report, design, lefs, settings, list_path, def_path):
    """Holds the listed spares and ties to the spare rule, on the placed DEF's nets."""
    cells = {spare_rule.plain(name): (component["master"], {}) for name, component in design["components"].items()}
    port_nets = set()
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                port_nets.add(spare_rule.plain(net_name))
            elif spare_rule.plain(owner) in cells:
                cells[spare_rule.plain(owner)][1][pin] = spare_rule.plain(net_name)
    result = spare_rule.hold(list_path, cells, lambda net: net in port_nets, def_path, lefs,
                             float(settings["macro_halo"]))
    for fault in result.faults[:10]:
        progress(f"spare rule: {fault}")
    report.result("spare rule", not result.faults,
                  result.summary() if not result.faults
                  else f"{len(result.faults)} faults in {result.summary()}, such as {result.faults[0]}")
    return result.spares


def check_chains(report, design, lef, settings, spares=frozenset()):
    scan_cells = settings["scan_cells"] if isinstance(settings["scan_cells"], list) else [settings["scan_cells"]]
    components = design["components"]
    pin_net = {}
    loads = {}
    drivers = {}
    port_of_net = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                port_of_net.setdefault(net_name, []).append(pin)
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                continue
            pin_net[(owner, pin)] = net_name
            direction = lef[components[owner]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (owner, pin)
            else:
                loads.setdefault(net_name, []).append((owner, pin))

    def clock_port(net_name):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None:
                raise CheckError(f"clock net {net_name} has no driver")
            owner, pin = driver
            if owner == "PIN":
                return pin, inverted
            master = components[owner]["master"]
            if CLOCK_GATES.match(master):
                net_name = pin_net[(owner, "CLK")]
            elif BUFFERS.match(master) or INVERTERS.match(master):
                inverted ^= bool(INVERTERS.match(master))
                net_name = pin_net[(owner, "A")]
            else:
                raise CheckError(f"clock net {net_name} is driven by {master}")
        raise CheckError("clock trace too deep")

    def reached(net_name, wanted):
        """Loads that wanted() accepts, through buffers and inverters, with their inversion."""
        found = []
        stack = [(net_name, False)]
        seen = set()
        while stack:
            name, inverted = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for owner, pin in loads.get(name, []):
                master = components[owner]["master"]
                if wanted(owner, pin, master):
                    found.append((owner, pin, inverted))
                elif BUFFERS.match(master) and pin == "A":
                    output = pin_net.get((owner, "X"))
                    if output:
                        stack.append((output, inverted))
                elif INVERTERS.match(master) and pin == "A":
                    output = pin_net.get((owner, "Y"))
                    if output:
                        stack.append((output, not inverted))
        return found

    def from_port(net_name, port):
        if net_name is None:
            return False
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None:
                return False
            owner, pin = driver
            if owner == "PIN":
                return pin == port
            if not BUFFERS.match(components[owner]["master"]):
                return False
            net_name = pin_net[(owner, "A")]
        return False

    scan_flops = {name for name, component in components.items()
                  if component["master"] in scan_cells and spare_rule.plain(name) not in spares}
    plain = [name for name, component in components.items()
             if PLAIN_FLOPS.match(component["master"]) and "sync_stage1" not in name]
    report.result("scan swap", not plain,
                  f"{len(scan_flops)} scan flops, plain flops only at synchronizer first stages" if not plain
                  else f"{len(plain)} plain flops outside synchronizers, such as {plain[0]}")

    on_chain = set()
    for chain, domain in enumerate(CHAIN_DOMAINS):
        port_net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if port_net is None:
            report.result(f"chain {chain}", False, f"scan_in[{chain}] has no net")
            continue
        flops = []
        inversions = 0
        net_name = port_net
        problem = None
        while True:
            hits = reached(net_name, lambda owner, pin, master: pin == "SCD" and owner in scan_flops)
            if len(hits) > 1:
                problem = f"{len(hits)} scan inputs on net {net_name}"
                break
            if not hits:
                break
            owner, _, inverted = hits[0]
            inversions += inverted
            if owner in on_chain:
                problem = f"{owner} is stitched twice"
                break
            on_chain.add(owner)
            flops.append(owner)
            net_name = pin_net.get((owner, "Q"))
            if net_name is None:
                problem = f"{owner} has no Q net"
                break
        if problem is None and not flops:
            problem = "no flop"
        if problem is None:
            domains = {}
            for owner in flops:
                port, inverted = clock_port(pin_net[(owner, "CLK")])
                key = port + (" falling" if inverted else "")
                domains[key] = domains.get(key, 0) + 1
            first_stages = [owner for owner in flops if "sync_stage1" in owner]
            if set(domains) != {domain}:
                problem = f"clocked by {domains}, {domain} expected"
            elif first_stages:
                problem = f"holds synchronizer first stage {first_stages[0]}"
        if problem is None:
            gates = reached(net_name, lambda owner, pin, master: master.startswith("sg13g2_and2") and pin == "A"
                            and from_port(pin_net.get((owner, "B")), "test_mode"))
            if len(gates) != 1:
                problem = f"chain end reaches {len(gates)} AND gates with test_mode"
            else:
                gate = gates[0][0]
                inversions += gates[0][2]
                out_ports = []
                stack = [pin_net.get((gate, "X"))]
                while stack:
                    name = stack.pop()
                    out_ports += port_of_net.get(name, [])
                    for owner, pin in loads.get(name, []):
                        if BUFFERS.match(components[owner]["master"]) and pin == "A" and (owner, "X") in pin_net:
                            stack.append(pin_net[(owner, "X")])
                if f"scan_out[{chain}]" not in out_ports:
                    problem = f"{gate} does not drive scan_out[{chain}]"
        report.result(f"chain {chain}", problem is None,
                      f"{len(flops)} flops on {domain}, {inversions} inverting hops, last {flops[-1]}"
                      if problem is None else problem)
    missing = scan_flops - on_chain
    report.result("chain coverage", not missing,
                  f"all {len(scan_flops)} scan flops are stitched" if not missing
                  else f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def check_placement(report, design, lef):
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    cells = cell_area(design, lef, "cell")
    macros = cell_area(design, lef, "macro")
    core = design["core"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    report.result("placement", not unplaced,
                  f"{len(design['components'])} instances placed, {100 * (cells + macros) / area:.1f}% of the core used"
                  if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, before scan swap")
    parser.add_argument("--placed-def", required=True, help="DEF after detailed placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", help="cell and macro LEF; default the flow's")
    parser.add_argument("--only", help="comma-separated groups: outline, macros, halos, region, pins, layers, chains, placement")
    parser.add_argument("--derivative", action="store_true",
                        help="four macros: pilot_ram0 above pilot_ram1 and one out_ram, stream pins in the output band")
    parser.add_argument("--order-def", help="frozen DEF whose pin order along each edge must be kept")
    spare_rule.options(parser, placement=False)
    args = parser.parse_args()

    groups = set(args.only.split(",")) if args.only else {"outline", "macros", "halos", "region", "pins", "layers", "chains",
                                                          "placement"}
    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        masters = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist")
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + [os.path.join(sram, f"{master}.lef")
                                                                 for master in masters.split()]
    report = Report()
    try:
        settings = read_settings(args.settings)
        lef = read_lef(lefs)
        progress(f"read {len(lef)} cell views and {len(settings)} settings")
        for key in ("core_utilization", "core_aspect", "macro_halo", "macro_channel"):
            report.result(f"setting {key}", abs(float(settings[key]) - TARGETS[key]) < 1e-6,
                          f"{settings[key]} (target {TARGETS[key]})")
        placed = read_def(args.placed_def)
        spares = set()
        if args.spares:
            spares = check_spares(report, placed, lefs, settings, args.spares, args.placed_def)
        if "outline" in groups:
            if not args.floorplan_def:
                raise CheckError("the outline check needs --floorplan-def")
            check_outline(report, read_def(args.floorplan_def), lef)
        macros = None
        if groups & {"macros", "halos", "region"}:
            macros = check_macros(report, placed, lef, settings, derivative=args.derivative)
        if "halos" in groups:
            check_halos(report, placed, lef, macros, settings)
        if "region" in groups:
            check_input_region(report, placed, lef, macros, settings)
        if "pins" in groups:
            check_pins(report, placed)
            if args.derivative:
                check_stream_band(report, placed, macros or macros_of(placed, lef), settings)
            if args.order_def:
                check_pin_order(report, placed, args.order_def)
        if "layers" in groups:
            check_layers(report, placed, settings)
        if "chains" in groups:
            check_chains(report, placed, lef, settings, spares)
        if "placement" in groups:
            check_placement(report, placed, lef)
    except (CheckError, spare_rule.SpareError, OSError, KeyError, ValueError, IndexError) as error:
        progress(f"FAIL cannot check: {type(error).__name__}: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
