#!/usr/bin/env python3
# Floorplan check on small cases

import os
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


# Derivative cases: four macros as the derivative's floorplan places them,
# with three pins, checked against a frozen DEF of the same pins
DERIVATIVE_MACROS = (
    "COMPONENTS 4 ;\n"
    "    - u_frame_sync.header_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 15440 264600 ) FS ;\n"
    "    - u_out_fifo.out_ram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1205360 15120 ) {out} ;\n"
    "    - u_pilot_phase.pilot_ram0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1205360 1043280 ) N ;\n"
    "    - u_pilot_phase.pilot_ram1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1205360 619920 ) FS ;\n"
    "END COMPONENTS\n")
DERIVATIVE_PIN = ("    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                  "      + LAYER Metal3 ( -380 -140 ) ( 380 140 ) + PLACED ( {x} {y} ) N ;\n")
DERIVATIVE_PINS = {"in_valid": (380, 600000), "clk_fec": (1906180, 500000), "m_axis_tvalid": (1906180, 520000)}
DERIVATIVE_CASES = [
    ("derivative_good", {}, 0, "PASS pin order"),
    ("derivative_out_ram_south", {"out": "N"}, 1, "FAIL macro facing: u_out_fifo.out_ram.u_macro is N"),
    ("derivative_pin_beside_out_ram", {"m_axis_tvalid": (1906180, 300000)}, 1, "FAIL output band: 1 of 2 stream pins"),
    ("derivative_pins_swapped", {"m_axis_tvalid": (1906180, 480000)}, 1, "FAIL pin order: east edge differs at pin 0"),
]


def derivative_case(folder, name, changes):
    pins = dict(DERIVATIVE_PINS)
    pins.update({key: value for key, value in changes.items() if key in pins})
    text = (CASES / "floorplan_macros.def").read_text()
    text = text.replace("( 2057280 1379700 )", "( 1906560 1281420 )")
    start = text.index("COMPONENTS 7 ;")
    end = text.index("END COMPONENTS\n") + len("END COMPONENTS\n")
    text = text[:start] + DERIVATIVE_MACROS.format(out=changes.get("out", "FS")) + text[end:]
    text = text.replace("PINS 0 ;\nEND PINS\n", f"PINS {len(pins)} ;\n"
                        + "".join(DERIVATIVE_PIN.format(name=pin, x=x, y=y) for pin, (x, y) in pins.items())
                        + "END PINS\n")
    path = Path(folder) / f"floorplan_{name}.def"
    path.write_text(text)
    return path


def run_case(name, path, groups, expected_code, expected_text, options=(), environment=None):
    print(f"test floorplan check: {name}", flush=True)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--placed-def", str(path), "--settings", str(SETTINGS), "--only", groups,
         *options], capture_output=True, text=True, cwd=ROOT, env=environment)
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
        frozen = derivative_case(folder, "derivative_frozen", {})
        environment = dict(os.environ, SRAM_MASTERS="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist "
                           "RM_IHPSG13_2P_1024x32_c2_bm_bist")
        for name, changes, expected_code, expected_text in DERIVATIVE_CASES:
            path = derivative_case(folder, name, changes)
            results.append(run_case(name, path, "macros,pins", expected_code, expected_text,
                                    ("--derivative", "--order-def", str(frozen)), environment))
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
