#!/usr/bin/env python3
# Floorplan check on small cases

import subprocess
import sys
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


def main():
    passed = 0
    failed = 0
    for name, expected_code, expected_text in CASES_RUN:
        print(f"test floorplan check: {name}", flush=True)
        result = subprocess.run(
            [sys.executable, str(CHECK), "--placed-def", str(CASES / name), "--settings", str(SETTINGS), "--only", "macros"],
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
