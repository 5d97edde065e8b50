#!/usr/bin/env python3
# Replay a stimulus on both designs in the simulator and compare their outputs

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

UNITS = ["demod_pkg.sv", "clock_gate.sv", "cordic_atan2.sv", "phase_estimator.sv", "sram_2p_512x32.sv",
         "pilot_phase.sv"]


def progress(text):
    print(f"replay: {text}", flush=True)


def run_design(name, top, files, args, work):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    listing = work / f"{name}.f"
    lines = ["+define+FUNCTIONAL", f"+define+DUT={top}",
             str(kit / "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
             str(kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             str(Path(args.cell_model).resolve())]
    lines += [str(Path(path).resolve()) for path in files]
    lines.append(str((Path(args.sources) / "tb_pilot_replay.sv").resolve()))
    listing.write_text("\n".join(lines) + "\n")
    command = shlex.split(args.simulator.format(files=listing, top="tb_pilot_replay"))
    command += [f"+stimulus={Path(args.stimulus).resolve()}", f"+cycles={args.cycles}"]
    log = work / f"{name}.log"
    progress(f"{name}: {' '.join(command[:2])} ... ({log.name})")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text()
    rows = [line.split(None, 2)[1:] for line in text.splitlines() if line.startswith("replay ")]
    if len(rows) != args.cycles:
        sys.exit(f"replay: {name} printed {len(rows)} of {args.cycles} cycles, see {log}")

    # The free stimulus may break the design's own checks, so name them
    checks = {}
    for line in text.splitlines():
        if "Scope:" in line:
            scope = line.split("Scope:")[1].strip().split(".")[-1]
            checks[scope] = checks.get(scope, 0) + 1
    for scope, count in sorted(checks.items()):
        progress(f"{name}: design check {scope} failed {count} times")
    if checks and args.clean:
        sys.exit(f"replay: the stimulus breaks design checks of {name}")
    if result.returncode != 0 and not checks:
        sys.exit(f"replay: {name} exited {result.returncode}, see {log}")
    return {int(cycle): dict(item.split("=") for item in values.split()) for cycle, values in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--sources", required=True, help="folder of the wrappers and the replay bench")
    parser.add_argument("--wrapper-top", required=True)
    parser.add_argument("--cell-model", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expect", choices=["difference", "equal"], required=True)
    parser.add_argument("--clean", action="store_true", help="fail where the stimulus breaks a design check")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    args.cycles = sum(1 for line in open(args.stimulus) if line.strip())
    if args.cycles == 0:
        sys.exit(f"replay: no cycles in {args.stimulus}")
    grade = run_design("grade", "pilot_phase", [Path(args.grade) / unit for unit in UNITS], args, work)
    reference = run_design("reference", args.wrapper_top,
                           [Path(args.reference) / unit for unit in UNITS]
                           + [Path(args.sources) / f"{args.wrapper_top}.sv"], args, work)

    differing = 0
    for cycle in range(args.cycles):
        fields = [f"{key} {grade[cycle][key]} / {reference[cycle][key]}" for key in grade[cycle]
                  if grade[cycle][key] != reference[cycle][key]]
        if fields:
            differing += 1
            progress(f"cycle {cycle} differs (grade / reference): " + "; ".join(fields))
    progress(f"{differing} of {args.cycles} cycles differ, expected {args.expect}")
    return 0 if (differing > 0) == (args.expect == "difference") else 1


if __name__ == "__main__":
    sys.exit(main())
