#!/usr/bin/env python3
# Clock check of gated sinks on spoiled copies of a routed layout

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_clocks.tcl"
GATE = "u_equalizer.u_tap_gate.u_cell"


def open_pin(pin):
    """Returns a change of the DEF that takes one pin of the tap gate off its net."""
    def change(text):
        connection = f" ( {GATE} {pin} )"
        if text.count(connection) != 1:
            raise RuntimeError(f"the DEF connects {GATE}/{pin} {text.count(connection)} times, not once")
        return text.replace(connection, "")
    return change


# Each case: name, change of the DEF, expected exit code, texts the output must hold
CASES = [
    ("as built", None, 0, [f"gate {GATE} clocks 144 sinks", "327 sinks behind 2 gates, timed through them",
                           "check clocks: PASS"]),
    ("gate clock input open", open_pin("CLK"), 1, [f"no rising clock leaves gate {GATE} (slow)",
                                                   f"has no arrival through {GATE} (slow)",
                                                   "gated sink readings without an arrival through their gate"]),
    ("gate output open", open_pin("GCLK"), 1, [f"gate {GATE} clocks 0 sinks", f"gate {GATE} clocks no sink"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="routed build without spares")
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--work", type=Path, required=True)
    options = parser.parse_args()
    layout = shlex.split(options.layout)

    missing = [name for name in ("9_final.def", "9_final.spef") if not (options.build / name).is_file()]
    if missing:
        print(f"failed: {options.build} is not built: {', '.join(missing)} missing")
        print("0 passed, 1 failed")
        return 1
    text = (options.build / "9_final.def").read_text()

    passed = 0
    failed = 0
    for number, (name, change, expected_code, texts) in enumerate(CASES):
        print(f"test gated sinks: {name}", flush=True)
        folder = options.work / f"case_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        layout_def = options.build / "9_final.def"
        if change is not None:
            layout_def = folder / "9_final.def"
            layout_def.write_text(change(text))
        environment = dict(os.environ, FLOW_OUT=str(folder), CHECK_SPARE_LIST="", CHECK_DEF=str(layout_def),
                           CHECK_SPEF=str(options.build / "9_final.spef"))
        result = subprocess.run(layout + [str(CHECK)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=ROOT, env=environment, timeout=900)
        (folder / "check_clocks.log").write_text(result.stdout)
        lacking = [text for text in texts if text not in result.stdout]
        if result.returncode == expected_code and not lacking:
            passed += 1
            print(f"  passed: exit {result.returncode}", flush=True)
        else:
            failed += 1
            print(f"  failed: exit {result.returncode}, expected {expected_code} and {lacking}, "
                  f"see {folder / 'check_clocks.log'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
