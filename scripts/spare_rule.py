# Spare cell rule

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
HIGH_PINS = {"RESET_B"}
ROW_ORIENTS = {"N": {"N", "FN"}, "FS": {"FS", "S"}}
PLACED = {"PLACED", "FIXED", "FIRM"}


class SpareError(Exception):
    pass


def plain(name):
    """Returns a name of the list or the DEF without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def verilog_plain(name):
    """Returns a netlist name without the escape of an escaped identifier."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def options(parser, placement=True):
    """Adds the spare list options, which only the command line sets, so that a list left in
    the environment never turns the spare rule on."""
    parser.add_argument("--spares", help="spare list of the spare ECO")
    if placement:
        parser.add_argument("--spare-def", help="DEF of the same layout, for the places of the listed cells")


class SpareList:
    def __init__(self, path):
        self.path = path
        self.entries = {}
        text = Path(path).read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] not in ("spare", "tie") or not all(fields):
                raise SpareError(f"{path} line {number} is not kind, name, master and cluster: {line}")
            kind, name, master, cluster = fields
            key = plain(name)
            if key in self.entries:
                raise SpareError(f"{path} lists {name} twice")
            self.entries[key] = {"kind": kind, "name": name, "master": master, "cluster": cluster}
        if not self.spares():
            raise SpareError(f"{path} lists no spare")

    def spares(self):
        return {key for key, entry in self.entries.items() if entry["kind"] == "spare"}

    def ties(self):
        return {key for key, entry in self.entries.items() if entry["kind"] == "tie"}


def default_lefs():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise SpareError(f"{variable} is not set, so the cell views cannot be found")
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist").split()
    return [platform / "sg13g2_stdcell.lef"] + [sram / f"{master}.lef" for master in masters]


def read_lef(paths):
    """Returns each master's size, class and signal pins with their directions."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                del masters[name]["pins"][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise SpareError("no cell view read")
    return masters


def read_halo(settings=ROOT / "flow" / "settings.tcl"):
    match = re.search(r"^\s*set\s+macro_halo\s+([\d.]+)\s*$", Path(settings).read_text(), re.M)
    if match is None:
        raise SpareError(f"{settings} sets no macro_halo")
    return float(match.group(1))


def statements(lines):
    statement = []
    for line in lines:
        statement += line.split()
        if statement and statement[-1] == ";":
            yield statement[1:-1] if statement[0] == "-" else statement[:-1]
            statement = []


def read_placement(path):
    """Returns the rows, components and placement blockages of a DEF, in um."""
    placement = {"rows": {}, "components": {}, "blockages": []}
    section = None
    body = []
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    placement["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    placement.setdefault("row_words", []).append(words)
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    sections.add(section)
                    body = []
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                placement[section] = list(statements(body))
                section = None
                continue
            body.append(line)
    for needed in ("COMPONENTS", "BLOCKAGES"):
        if needed not in sections:
            raise SpareError(f"{path} has no {needed} section")
    if "dbu" not in placement or "row_words" not in placement:
        raise SpareError(f"{path} lacks UNITS or ROW statements")
    dbu = placement["dbu"]
    for words in placement.pop("row_words"):
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        placement["rows"].setdefault(y, []).append((x, x + count * step, step, words[5]))
    for words in placement.pop("COMPONENTS"):
        component = {"master": words[1], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in PLACED:
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        placement["components"][plain(words[0])] = component
    for words in placement.pop("BLOCKAGES"):
        if words[0] != "PLACEMENT":
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) != 4:
            raise SpareError(f"{path}: unparsed placement blockage {' '.join(words)}")
        placement["blockages"].append(tuple(numbers))
    if not placement["blockages"]:
        raise SpareError(f"{path} has no placement blockage")
    placement["path"] = path
    return placement


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


class Result:
    def __init__(self, spare_list):
        self.spares = spare_list.spares()
        self.ties = spare_list.ties()
        self.faults = []

    def summary(self):
        return f"{len(self.spares)} spares and {len(self.ties)} ties held to the spare rule"


def find_cells(spare_list, cells, masters, result):
    """Returns the listed cells that the check's own view of the netlist holds, with their masters."""
    entries = spare_list.entries
    present = {}
    for key, entry in entries.items():
        if key not in cells:
            result.faults.append(f"{entry['name']} is not in the layout")
            continue
        master = cells[key][0]
        if master != entry["master"]:
            result.faults.append(f"{entry['name']} is {master}, listed as {entry['master']}")
        elif entry["kind"] == "tie" and master not in (TIE_LOW, TIE_HIGH):
            result.faults.append(f"tie {entry['name']} is {master}, no tie cell")
        elif master not in masters:
            result.faults.append(f"{entry['name']}: no cell view of {master}")
        else:
            present[key] = master
    return present


def judge_connections(spare_list, cells, present, is_port, masters, result):
    """Holds each listed spare to the rule's connections: inputs tied, outputs open."""
    entries = spare_list.entries

    # Index every pin on the nets of the listed cells
    wanted = {net for key in present for net in cells[key][1].values()}
    on_net = {net: [] for net in wanted}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net in on_net:
                on_net[net].append((name, master, pin))

    def drives(master, pin):
        return masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"

    for key, master in present.items():
        entry = entries[key]
        if entry["kind"] != "spare":
            continue
        pins = cells[key][1]
        for pin, direction in sorted(masters[master]["pins"].items()):
            net = pins.get(pin)
            if direction == "INPUT":
                level, tie = ("high", TIE_HIGH) if pin in HIGH_PINS else ("low", TIE_LOW)
                if net is None:
                    result.faults.append(f"spare {entry['name']} input {pin} is open")
                    continue
                drivers = [(name, other) for name, other, other_pin in on_net[net] if drives(other, other_pin)]
                good = (not is_port(net) and len(drivers) == 1 and drivers[0][1] == tie
                        and entries.get(drivers[0][0], {}).get("kind") == "tie"
                        and entries[drivers[0][0]]["cluster"] == entry["cluster"])
                if not good:
                    source = "a port" if is_port(net) else ", ".join(name for name, _ in drivers) or "nothing"
                    result.faults.append(f"spare {entry['name']} input {pin} is driven by {source}, "
                                         f"not tied {level} by a tie of {entry['cluster']}")
            elif direction == "OUTPUT" and net is not None:
                others = [f"{name}/{other_pin}" for name, _, other_pin in on_net[net]
                          if (name, other_pin) != (key, pin)]
                if is_port(net):
                    others.append(f"port {net}")
                if others:
                    result.faults.append(f"spare {entry['name']} output {pin} is not open, it drives {others[0]}"
                                         + (f" and {len(others) - 1} more" if len(others) > 1 else ""))


def judge_places(spare_list, present, placement, masters, halo, result):
    """Holds each listed cell to the rule's places: in a row, outside the halos and blockages."""
    dbu = placement["dbu"]
    macros = []
    for name, component in placement["components"].items():
        view = masters.get(component["master"])
        if view and view["class"] == "BLOCK" and component["location"]:
            x, y = component["location"]
            width, height = (round(size * dbu) for size in view["size"])
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            margin = round(halo * dbu)
            macros.append((name, (x - margin, y - margin, x + width + margin, y + height + margin)))
    if not macros:
        raise SpareError(f"{placement['path']} places no macro")
    for key in present:
        entry = spare_list.entries[key]
        component = placement["components"].get(key)
        if component is None:
            result.faults.append(f"{entry['name']} is not in {placement['path']}")
            continue
        view = masters.get(component["master"])
        if view is None:
            result.faults.append(f"{entry['name']}: no cell view of {component['master']}")
            continue
        if component["location"] is None:
            result.faults.append(f"{entry['name']} is not placed")
            continue
        x, y = component["location"]
        width, height = (round(size * dbu) for size in view["size"])
        box = (x, y, x + width, y + height)
        where = f"{entry['name']} at ({x / dbu:.2f}, {y / dbu:.2f})"
        in_row = any(x0 <= x and x + width <= x1 and (x - x0) % step == 0
                     and component["orient"] in ROW_ORIENTS.get(orient, ())
                     for x0, x1, step, orient in placement["rows"].get(y, []))
        if not in_row:
            result.faults.append(f"{where} {component['orient']} stands in no row")
        for name, halo_box in macros:
            if overlaps(box, halo_box):
                result.faults.append(f"{where} is in the halo of {name}")
        for blockage in placement["blockages"]:
            if overlaps(box, blockage):
                result.faults.append(f"{where} is in the placement blockage at "
                                     f"({blockage[0] / dbu:.2f}, {blockage[1] / dbu:.2f})")
                break


def hold(list_path, cells, is_port, def_path, lefs=None, halo=None):
    """Holds every listed spare and tie to the spare rule.

    cells maps each instance's plain name to its master and its pins' nets,
    as the calling check reads them, and is_port tells a net that reaches a
    port. The places come from the DEF."""
    if def_path is None:
        raise SpareError("the spare list needs the layout's DEF for the places of its cells")
    try:
        spare_list = SpareList(list_path)
        masters = read_lef(lefs or default_lefs())
        result = Result(spare_list)
        present = find_cells(spare_list, cells, masters, result)
        judge_connections(spare_list, cells, present, is_port, masters, result)
        placement = read_placement(def_path)
        judge_places(spare_list, present, placement, masters, read_halo() if halo is None else halo, result)
    except (OSError, ValueError, IndexError) as error:
        raise SpareError(f"spare rule: {type(error).__name__}: {error}") from None
    return result
