#!/usr/bin/env python3
"""GDS comparison of a metal-only change."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

CHANGED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
SHOWN = 10


class Unjudged(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.start = time.time()

    def progress(self, text):
        print(f"gds compare: {text} ({time.time() - self.start:.1f} s)", flush=True)

    def result(self, text):
        print(text, flush=True)
        self.lines.append(text)


def kit_layers(path):
    if not os.path.isfile(path):
        raise Unjudged(f"no layer table {path}")
    names = {}
    numbers = {}

    # Read the names of a layer properties file
    if path.endswith(".lyp"):
        try:
            tree = ElementTree.parse(path)
        except ElementTree.ParseError as error:
            raise Unjudged(f"cannot read {path}: {error}")
        for entry in tree.iter("properties"):
            name = entry.findtext("name")
            source = entry.findtext("source")
            if not name or not source:
                continue
            spec = source.split("@")[0].strip()
            try:
                layer, datatype = (int(field) for field in spec.split("/"))
            except ValueError:
                continue
            names[(layer, datatype)] = name
            numbers.setdefault(name.split(".")[0], set()).add(layer)

    # Read the names of a LEF/DEF layer map
    else:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 4 or fields[0].startswith("#") or fields[0] == "NAME":
                    continue
                try:
                    layer, datatype = int(fields[2]), int(fields[3])
                except ValueError:
                    continue
                names.setdefault((layer, datatype), fields[0])
                numbers.setdefault(fields[0], set()).add(layer)

    missing = [name for name in CHANGED_LAYERS if name not in numbers]
    if missing:
        raise Unjudged(f"{path} names no layer {', '.join(missing)}")
    changed = {}
    for name in CHANGED_LAYERS:
        for layer in numbers[name]:
            changed[layer] = name

    # Stop where a metal layer number also carries another layer
    for other, layers in numbers.items():
        if other in CHANGED_LAYERS:
            continue
        shared = layers & set(changed)
        if shared:
            raise Unjudged(f"layer {min(shared)} is both {changed[min(shared)]} and {other} in {path}")
    return names, changed


def read_layout(path, top_name, report):
    if not os.path.isfile(path):
        raise Unjudged(f"no file {path}")
    report.progress(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unjudged(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unjudged(f"{len(tops)} top cells in {path}, give --top")
        top = tops[0]
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        report.result(f"note: {path} has {len(others)} top cells besides {top.name}, such as {others[0]}, left out")
    return layout, top


def layer_keys(layout, path):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Unjudged(f"layer {info} of {path} has no number")
        keys[(info.layer, info.datatype)] = index
    return keys


def wiring_cells(layout, top, held_indexes):
    wiring = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if all(cell.bbox_per_layer(layer).empty() for layer in held_indexes):
            wiring.add(index)
    return wiring


def placements(layout, top, wiring):
    names = {}
    placed = Counter()
    wires = Counter()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell_name(index)
        trans = instance.cplx_trans
        key = (names[index], trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
        if instance.is_regular_array():
            key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
        if index in wiring:
            wires[key] += 1
        else:
            placed[key] += 1
    return placed, wires


def placement_text(key, dbu):
    name, x, y, angle, mirror, magnification = key[:6]
    text = f"{name} at ({x * dbu:.3f}, {y * dbu:.3f}) {'m' if mirror else 'r'}{angle:g}"
    if magnification != 1:
        text += f" *{magnification:g}"
    if len(key) > 6:
        text += f" array {key[10]}x{key[11]}"
    return text


def region(layout, top, keys, key, store):
    if key not in keys:
        return db.Region()
    return db.Region(top.begin_shapes_rec(keys[key]), store)


def texts(layout, top, keys, key):
    found = Counter()
    if key not in keys:
        return found
    iterator = top.begin_shapes_rec(keys[key])
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def pieces(difference):
    flat = difference.dup()
    flat.flatten()
    flat.merge()
    return flat


def layer_label(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"


def compare(args, report):
    names, changed = kit_layers(args.layers)
    report.result("metal layers from " + os.path.basename(args.layers) + ": "
                  + ", ".join(f"{name} {layer}" for layer, name in sorted(changed.items(), key=lambda item: CHANGED_LAYERS.index(item[1]))))
    old, old_top = read_layout(args.old, args.top, report)
    new, new_top = read_layout(args.new, args.top, report)
    if old_top.name != new_top.name:
        raise Unjudged(f"top cells differ, {old_top.name} and {new_top.name}, give --top")
    if abs(old.dbu - new.dbu) > 1e-9:
        raise Unjudged(f"database units differ, {old.dbu} and {new.dbu}")
    dbu = old.dbu
    old_keys = layer_keys(old, args.old)
    new_keys = layer_keys(new, args.new)
    every_key = sorted(set(old_keys) | set(new_keys))
    held = [key for key in every_key if key[0] not in changed]
    metal = [key for key in every_key if key[0] in changed]
    report.result(f"compared: {args.old} (old) and {args.new} (new), top cell {old_top.name}, "
                  f"{len(held)} held and {len(metal)} metal layer/datatype pairs")
    unjudged = []
    faults = []

    # Compare the placed cells of the top cell
    report.progress("listing the top cell's instances")
    old_wiring = wiring_cells(old, old_top, [old_keys[key] for key in held if key in old_keys])
    new_wiring = wiring_cells(new, new_top, [new_keys[key] for key in held if key in new_keys])
    old_placed, old_wires = placements(old, old_top, old_wiring)
    new_placed, new_wires = placements(new, new_top, new_wiring)
    added = new_placed - old_placed
    removed = old_placed - new_placed
    report.result(f"cells: {sum(old_placed.values())} placed instances in old, {sum(new_placed.values())} in new, "
                  f"{sum(added.values())} added, {sum(removed.values())} removed (name and transformation)")
    for key in sorted(removed)[:SHOWN]:
        report.result(f"cell removed: {placement_text(key, dbu)}")
    for key in sorted(added)[:SHOWN]:
        report.result(f"cell added: {placement_text(key, dbu)}")
    if added or removed:
        faults.append(f"cell instances {sum(added.values())} added and {sum(removed.values())} removed")
    report.result(f"wiring: {sum(old_wires.values())} via instances in old and {sum(new_wires.values())} in new, "
                  "masters on metal layers alone, judged by the metal layers")

    # XOR every held layer
    store = db.DeepShapeStore()
    store.threads = args.threads
    for key in held:
        label = layer_label(key, names)
        try:
            difference = region(old, old_top, old_keys, key, store) ^ region(new, new_top, new_keys, key, store)
            text_changes = texts(old, old_top, old_keys, key) != texts(new, new_top, new_keys, key)
            if difference.is_empty() and not text_changes:
                report.result(f"held {label}: equal")
            else:
                parts = pieces(difference)
                where = f", within {parts.bbox().transformed(db.CplxTrans(dbu))}" if not parts.is_empty() else ""
                report.result(f"held {label}: DIFFERS, {parts.count()} XOR pieces, {parts.area() * dbu * dbu:.3f} um2"
                              f"{where}{', texts differ' if text_changes else ''}")
                faults.append(f"held layer {label} differs")
        except RuntimeError as error:
            report.result(f"held {label}: NOT JUDGED, {error}")
            unjudged.append(label)
        report.progress(f"held layer {key[0]}/{key[1]} done")

    # Count added and removed shapes of each metal layer
    report.result("metal: added = merged pieces of new NOT old (XOR AND new), removed = merged pieces of old NOT new (XOR AND old), areas in um2")
    changed_names = []
    for name in CHANGED_LAYERS:
        entries = []
        for key in metal:
            if changed[key[0]] != name:
                continue
            try:
                old_region = region(old, old_top, old_keys, key, store)
                new_region = region(new, new_top, new_keys, key, store)
                difference = old_region ^ new_region
                plus = pieces(difference & new_region)
                minus = pieces(difference & old_region)
                old_texts = texts(old, old_top, old_keys, key)
                new_texts = texts(new, new_top, new_keys, key)
            except RuntimeError as error:
                entries.append(f"{key[0]}/{key[1]} NOT JUDGED, {error}")
                unjudged.append(layer_label(key, names))
                continue
            entry = (f"{key[0]}/{key[1]} added {plus.count()} ({plus.area() * dbu * dbu:.3f}), "
                     f"removed {minus.count()} ({minus.area() * dbu * dbu:.3f})")
            text_plus = sum((new_texts - old_texts).values())
            text_minus = sum((old_texts - new_texts).values())
            if old_texts or new_texts:
                entry += f", texts added {text_plus} removed {text_minus}"
            if plus.count() or minus.count() or text_plus or text_minus:
                if name not in changed_names:
                    changed_names.append(name)
            entries.append(entry)
        report.result(f"metal {name}: " + ("; ".join(entries) if entries else "absent from both"))
        report.progress(f"metal layer {name} done")

    # Give the verdict
    if unjudged:
        return 2, f"ERROR, {len(unjudged)} layers not judged ({', '.join(unjudged[:3])})"
    if faults:
        return 1, "FAIL, " + "; ".join(faults[:SHOWN])
    return 0, (f"PASS, {len(held)} held layers and {sum(new_placed.values())} placed cells equal, "
               f"metal changed on {', '.join(changed_names) if changed_names else 'no layer'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the metal-only change")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--layers", help="kit's layer properties (.lyp) or layer map (.map)",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--report", help="file for the result lines")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report = Report()
    try:
        status, verdict = compare(args, report)
    except Unjudged as error:
        status, verdict = 2, f"ERROR, {error}"
    except Exception as error:
        status, verdict = 2, f"ERROR, {type(error).__name__}: {error}"
    report.result(f"verdict: {verdict}")
    report.progress("finished")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(report.lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
