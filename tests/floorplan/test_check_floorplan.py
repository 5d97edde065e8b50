#!/usr/bin/env python3
# Floorplan check on small cases

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
CASES = ROOT / "tests" / "cases"

# Each case: DEF, expected exit code, text the output must hold
CASES_RUN = [
    ("floorplan_macros.def", 0, "PASS macro orientation"),
    ("floorplan_rotated_macro.def", 1, "FAIL macro orientation: turned: u_frame_sync.header_ram.u_macro"),
    ("floorplan_missing.def", 1, "FAIL cannot check"),
]


# Input region cases, made from the macro case: the region sits on the header
# halo (header top 688.85 um plus 40 um), with one input FIFO flop and the
# in_valid pin beside it. Each spoiled copy breaks one part of the rule.
REGION = "REGIONS 1 ;\n    - input_logic ( 15360 728850 ) ( 230360 1128850 ) ;\nEND REGIONS\n"
FLOP = "    - u_in_fifo.input_valid$_DFF_PP0_ sg13g2_sdfrbp_1 + PLACED ( {x} {y} ) N ;\n"
PIN = ("PINS 1 ;\n    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL\n"
       "      + LAYER Metal3 ( -380 -140 ) ( 380 140 ) + PLACED ( 380 {y} ) N ;\nEND PINS\n")
GROUP = "GROUPS 1 ;\n    - input_logic u_in_fifo.input_valid$_DFF_PP0_ + REGION input_logic ;\nEND GROUPS\n"
REGION_CASES = [
    ("region_good", {}, 0, "PASS input region"),
    ("region_fifo_south", {"flop": (108000, 348000)}, 1, "FAIL input region: 1 of its cells outside"),
    ("region_missing", {"region": ""}, 1, "FAIL input region: no region input_logic"),
    ("region_pin_away", {"pin": 1300000}, 1, "is not beside it"),
    ("region_off_halo", {"region": REGION.replace("728850", "900000")}, 1, "not on the header halo"),
]


def region_case(folder, name, changes):
    text = (CASES / "floorplan_macros.def").read_text()
    x, y = changes.get("flop", (20160, 740000))
    text = text.replace("COMPONENTS 7 ;\n", changes.get("region", REGION) + "COMPONENTS 8 ;\n" + FLOP.format(x=x, y=y))
    text = text.replace("PINS 0 ;\nEND PINS\n", PIN.format(y=changes.get("pin", 800000)))
    text = text.replace("END DESIGN", GROUP + "END DESIGN")
    path = Path(folder) / f"floorplan_{name}.def"
    path.write_text(text)
    return path


def run_case(name, path, groups, expected_code, expected_text):
    print(f"test floorplan check: {name}", flush=True)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--placed-def", str(path), "--settings", str(SETTINGS), "--only", groups],
        capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    if result.returncode == expected_code and expected_text in output:
        print(f"  passed: exit {result.returncode}")
        return True
    print(f"  failed: exit {result.returncode}, expected {expected_code} and '{expected_text}'")
    print(output)
    return False


def main():
    results = []
    for name, expected_code, expected_text in CASES_RUN:
        results.append(run_case(name, CASES / name, "macros", expected_code, expected_text))
    with tempfile.TemporaryDirectory() as folder:
        for name, changes, expected_code, expected_text in REGION_CASES:
            path = region_case(folder, name, changes)
            results.append(run_case(name, path, "region", expected_code, expected_text))
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
