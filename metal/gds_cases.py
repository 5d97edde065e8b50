#!/usr/bin/env python3
"""Test layouts of the GDS comparison."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SITE = 480
ROW = 3780
CASES = ["base", "metal_only", "cell_moved", "cell_swapped", "base_layer", "top_metal"]


def kit_layers(path):
    layers = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def boxes(cell, layer, *shapes):
    for shape in shapes:
        cell.shapes(layer).insert(db.Box(*shape))


def build(case, kit):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {}
    for name in ["Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "pSD.drawing",
                 "nSD.drawing", "prBoundary.drawing", "Metal1.drawing", "Metal1.pin", "Metal1.text",
                 "Via1.drawing", "Metal2.drawing", "Metal2.pin", "Metal2.text", "Via2.drawing",
                 "Metal3.drawing", "Via3.drawing", "Metal4.drawing", "Metal4.text", "Via4.drawing",
                 "Metal5.drawing", "TopVia1.drawing", "TopMetal1.drawing", "TopMetal1.pin", "TopMetal1.text"]:
        if name not in kit:
            sys.exit(f"gds cases: the kit's layer table has no {name}")
        layer[name] = layout.layer(*kit[name])

    # Draw an inverter, a NAND gate and a fill cell
    def gate(name, width, poly_count):
        cell = layout.create_cell(name)
        boxes(cell, layer["NWell.drawing"], (-100, 1900, width + 100, 4000))
        boxes(cell, layer["prBoundary.drawing"], (0, 0, width, ROW))
        boxes(cell, layer["Activ.drawing"], (100, 400, width - 100, 1200), (100, 2300, width - 100, 3400))
        boxes(cell, layer["pSD.drawing"], (0, 2100, width, ROW))
        boxes(cell, layer["nSD.drawing"], (0, 0, width, 1600))
        for index in range(poly_count):
            x = 300 + index * SITE
            boxes(cell, layer["GatPoly.drawing"], (x, 200, x + 130, 3600))
            boxes(cell, layer["Cont.drawing"], (x + 200, 600, x + 360, 760), (x + 200, 2800, x + 360, 2960))
        boxes(cell, layer["Metal1.drawing"], (0, -150, width, 150), (0, ROW - 150, width, ROW + 150),
              (width - 300, 600, width - 100, 3000))
        boxes(cell, layer["Metal1.pin"], (width - 300, 1500, width - 100, 1700))
        cell.shapes(layer["Metal1.text"]).insert(db.Text("Y", db.Trans(db.Vector(width - 200, 1600))))
        return cell

    inverter = gate("inv", 3 * SITE, 1)
    nand = gate("nand2", 5 * SITE, 2)
    swapped = gate("inv_spare", 3 * SITE, 1) if case == "cell_swapped" else None
    fill = layout.create_cell("fill_2")
    boxes(fill, layer["prBoundary.drawing"], (0, 0, 2 * SITE, ROW))
    boxes(fill, layer["NWell.drawing"], (-100, 1900, 2 * SITE + 100, 4000))
    boxes(fill, layer["Metal1.drawing"], (0, -150, 2 * SITE, 150), (0, ROW - 150, 2 * SITE, ROW + 150))

    # Draw the via cells
    via12 = layout.create_cell("via12")
    boxes(via12, layer["Metal1.drawing"], (-145, -95, 145, 95))
    boxes(via12, layer["Via1.drawing"], (-95, -95, 95, 95))
    boxes(via12, layer["Metal2.drawing"], (-95, -145, 95, 145))
    via23 = layout.create_cell("via23")
    boxes(via23, layer["Metal2.drawing"], (-145, -95, 145, 95))
    boxes(via23, layer["Via2.drawing"], (-95, -95, 95, 95))
    boxes(via23, layer["Metal3.drawing"], (-95, -145, 95, 145))

    # Place two rows, the second one flipped
    top = layout.create_cell("demod")
    placed = [(inverter, 0, 0), (nand, 3, 0), (fill, 8, 0), (inverter, 10, 0),
              (nand, 0, 1), (inverter, 5, 1), (fill, 8, 1), (inverter, 10, 1)]
    for number, (cell, site, row) in enumerate(placed):
        if case == "cell_moved" and number == 3:
            site += 1
        if case == "cell_swapped" and number == 5:
            cell = swapped
        if row:
            trans = db.Trans(db.Trans.M0, db.Vector(site * SITE, 2 * ROW))
        else:
            trans = db.Trans(db.Vector(site * SITE, 0))
        top.insert(db.CellInstArray(cell.cell_index(), trans))

    # Route on Metal1 to Metal5 at the top
    vias = [(via12, 2700, 1600), (via12, 7000, 1600), (via23, 7000, 4600)]
    if case == "metal_only":
        vias.append((via12, 5580, 5160))
        vias.remove((via23, 7000, 4600))
    for cell, x, y in vias:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y))))
    boxes(top, layer["Metal2.drawing"], (2605, 1505, 7095, 1695), (6905, 1505, 7095, 4745))
    boxes(top, layer["Metal3.drawing"], (6905, 4455, 7095, 6800))
    boxes(top, layer["Via3.drawing"], (6905, 6605, 7095, 6795))
    boxes(top, layer["Metal4.drawing"], (1000, 6555, 7145, 6845))
    boxes(top, layer["Via4.drawing"], (1005, 6605, 1195, 6795))
    boxes(top, layer["Metal5.drawing"], (955, 500, 1245, 7000))
    boxes(top, layer["Metal2.pin"], (6905, 3000, 7095, 3200))
    top.shapes(layer["Metal2.text"]).insert(db.Text("lock_lost", db.Trans(db.Vector(7000, 3100))))
    top.shapes(layer["Metal4.text"]).insert(db.Text("id_bit", db.Trans(db.Vector(1500, 6700))))
    if case == "metal_only":
        boxes(top, layer["Metal2.drawing"], (5485, 5065, 6300, 5255))
        boxes(top, layer["Metal3.drawing"], (6905, 3000, 7095, 4600))
        boxes(top, layer["Via3.drawing"], (6905, 3005, 7095, 3195))
        boxes(top, layer["Metal4.drawing"], (6855, 2955, 8000, 3245))
        boxes(top, layer["Via4.drawing"], (7805, 3005, 7995, 3195))
        boxes(top, layer["Metal5.drawing"], (7755, 500, 8045, 3300))
        top.shapes(layer["Metal1.drawing"]).insert(db.Box(4900, 5065, 5700, 5255))

    # Draw the supply stripe on TopMetal1
    stripe_width = 1800 if case == "top_metal" else 1640
    boxes(top, layer["Metal5.drawing"], (3000, 0, 4640, 7560))
    boxes(top, layer["TopVia1.drawing"], (3400, 3500, 3820, 3920))
    boxes(top, layer["TopMetal1.drawing"], (3000, 0, 3000 + stripe_width, 7560))
    boxes(top, layer["TopMetal1.pin"], (3000, 7000, 4640, 7560))
    top.shapes(layer["TopMetal1.text"]).insert(db.Text("VDD", db.Trans(db.Vector(3800, 7300))))

    # Add a stray gate shape
    if case == "base_layer":
        boxes(top, layer["GatPoly.drawing"], (12000, 5000, 12130, 6000))

    # Drop masters left unplaced
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()
    if not os.path.isfile(args.layers):
        sys.exit(f"gds cases: no layer table {args.layers}")
    kit = kit_layers(args.layers)
    os.makedirs(args.out, exist_ok=True)
    for case in CASES:
        path = os.path.join(args.out, f"{case}.gds")
        build(case, kit).write(path)
        print(f"gds cases: wrote {path}")


if __name__ == "__main__":
    main()
