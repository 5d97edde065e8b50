#!/usr/bin/env python3
# View check on small cases

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_views.py"
CASE = ROOT / "tests" / "cases" / "views"
SLOW = "demod_slow_1p08V_125C.lib"
FAST = "demod_fast_1p32V_m40C.lib"


def edit(folder, name, old, new, count=1):
    path = folder / name
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{name} holds no '{old}'")
    path.write_text(text.replace(old, new, count))


def drop_pin(folder, name, pin):
    path = folder / name
    text = path.read_text()
    changed, found = re.subn(rf'    pin\("{re.escape(pin)}"\) \{{.*?\n    \}}\n', "", text, count=1, flags=re.S)
    if not found:
        raise RuntimeError(f"{name} has no pin {pin}")
    path.write_text(changed)


def fast_with_slow_delays(folder):
    text = (folder / SLOW).read_text().replace("demod_slow_1p08V_125C", "demod_fast_1p32V_m40C")
    (folder / FAST).write_text(text)


# Each case: name, change to the good views, expected exit code, text the output must hold,
# and a layout tool command in place of the given one
CASES = [
    ("good views", None, 0, "check views: PASS"),
    ("Liberty pin missing", lambda folder: drop_pin(folder, FAST, "m_axis_tready"), 1,
     "port m_axis_tready has no pin"),
    ("fast model with slow delays", fast_with_slow_delays, 1, "the fast model carries slow delays"),
    ("LEF direction flipped",
     lambda folder: edit(folder, "demod.lef", "DIRECTION OUTPUT", "DIRECTION INPUT"), 1,
     "pin m_axis_tvalid is input, port is output"),
    ("supply pin off TopMetal1",
     lambda folder: edit(folder, "demod.lef", "USE POWER ;\n    PORT\n      LAYER TopMetal1",
                         "USE POWER ;\n    PORT\n      LAYER Metal5"), 1,
     "supply pin VDD on ['Metal5']"),
    ("constraints source a helper",
     lambda folder: edit(folder, "demod_func.sdc", "current_design demod",
                         "current_design demod\nsource /opt/signoff/sdc.tcl"), 1,
     "line 3 names /opt"),
    ("constraints without a latency",
     lambda folder: edit(folder, "demod_shift.sdc", "set_clock_latency -min 0.2814 [get_clocks {clk_fec}]\n", ""), 1,
     "no minimum and maximum latency for clk_fec"),
    ("Liberty cut short",
     lambda folder: (folder / SLOW).write_text((folder / SLOW).read_text()[:-4]), 1,
     "file ends inside group"),
    ("parasitics missing", lambda folder: (folder / "demod_typ_1p20V_25C.spef").unlink(), 1,
     "missing or empty: demod_typ_1p20V_25C.spef"),
    ("LEF outline off the GDS",
     lambda folder: edit(folder, "demod.lef", "SIZE 60 BY 40", "SIZE 60 BY 42"), 1,
     "GDS outline 60.00 x 40.00 um against 60.00 x 42.00 um in the LEF"),
    ("fast parasitics as slow",
     lambda folder: (edit(folder, "demod_fast_1p32V_m40C.spef", "0.003696", "0.004704", count=2),
                     edit(folder, "demod_fast_1p32V_m40C.spef", "0.002728", "0.003472", count=2)), 1,
     "capacitance by corner: "),
    ("corner scaled by its unit",
     lambda folder: (edit(folder, "demod_slow_1p08V_125C.spef", "*C_UNIT 1 PF", "*C_UNIT 1.12 PF"),
                     edit(folder, "demod_slow_1p08V_125C.spef", "0.004704", "0.0042", count=2)), 1,
     "*C_UNIT is 1.12 PF, expected 1 PF"),
    ("slow capacitance off its factor",
     lambda folder: (edit(folder, "demod_slow_1p08V_125C.spef", "0.004704", "0.00462", count=2),
                     edit(folder, "demod_slow_1p08V_125C.spef", "0.003472", "0.00341", count=2)), 1,
     "slow_1p08V_125C capacitance is 1.1000 times nominal, expected 1.12"),
    ("slow resistance scaled",
     lambda folder: edit(folder, "demod_slow_1p08V_125C.spef", "output_buffer:A 12.0", "output_buffer:A 13.44"), 1,
     "slow_1p08V_125C resistance is 1.0686 times nominal, expected 1"),
    ("signal pin on Metal4",
     lambda folder: edit(folder, "demod.lef", "LAYER Metal3 ;\n        RECT  0 10.0", "LAYER Metal4 ;\n        RECT  0 10.0"), 1,
     "pin in_i[0] on Metal4 at the west edge, expected Metal3"),
    ("pin off the edge",
     lambda folder: edit(folder, "demod.lef", "RECT  0 10.0 0.72 10.2", "RECT  1 10.0 1.72 10.2"), 1,
     "pin in_i[0] lies off the outline's edges"),
    ("obstruction missing on Metal3",
     lambda folder: edit(folder, "demod.lef", "    LAYER Metal3 ;\n     RECT  0 0 60 40 ;\n", ""), 1,
     "obstructions on ['Metal1', 'Metal2', 'Metal4', 'Metal5'], expected Metal1, Metal2, Metal3, Metal4, Metal5"),
    ("obstruction on TopMetal1",
     lambda folder: edit(folder, "demod.lef", "  END\nEND demod", "    LAYER TopMetal1 ;\n     RECT  0 0 60 40 ;\n  END\nEND demod"), 1,
     "'Metal5', 'TopMetal1'], expected"),
    ("obstruction short of the outline",
     lambda folder: edit(folder, "demod.lef", "LAYER Metal5 ;\n     RECT  0 0 60 40", "LAYER Metal5 ;\n     RECT  0 0 50 40"), 1,
     "obstruction on Metal5 does not cover the outline"),
    ("shape on TopMetal2",
     lambda folder: edit(folder, "demod.lef", "  END\nEND demod", "    LAYER TopMetal2 ;\n     RECT  0 0 60 40 ;\n  END\nEND demod"), 1,
     "shapes on TopMetal2 (obstruction)"),
    ("Liberty that the layout tool refuses",
     lambda folder: edit(folder, "demod_typ_1p20V_25C.lib", 'time_unit : "1ns"', 'time_unit : "1fortnight"'), 1,
     "timing model typ_1p20V_25C in the layout tool: the layout tool does not read it alone"),
    ("no layout tool", None, 1, "the layout tool is missing", "no-such-layout-tool -exit"),
]


# Write the small layout of the case
def write_layout(folder):
    import klayout.db
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("demod")
    boundary = layout.layer(189, 4)
    cell.shapes(boundary).insert(klayout.db.Box(0, 0, 60000, 40000))
    layout.write(str(folder / "demod.gds"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "views" / "test")
    parser.add_argument("--layout", required=True, help="layout tool command")
    options = parser.parse_args()

    passed = 0
    failed = 0
    for number, (name, change, expected_code, expected_text, *layout) in enumerate(CASES):
        print(f"test view check: {name}", flush=True)
        folder = options.work / f"case_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(CASE, folder)
        write_layout(folder)
        if change is not None:
            change(folder)
        result = subprocess.run(
            [sys.executable, str(CHECK), "--views", str(folder), "--clocks", "clk_fec",
             "--layout", layout[0] if layout else options.layout, "--work", str(folder / "check")],
            capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        if result.returncode == expected_code and expected_text in output:
            passed += 1
            print(f"  passed: exit {result.returncode}")
        else:
            failed += 1
            print(f"  failed: exit {result.returncode}, expected {expected_code} and '{expected_text}'")
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
