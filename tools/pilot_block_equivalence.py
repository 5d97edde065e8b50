#!/usr/bin/env python3
# Equivalence job for the pilot phase block against release 2.1's

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

UNITS = ["demod_pkg.sv", "clock_gate.sv", "cordic_atan2.sv", "phase_estimator.sv", "sram_2p_512x32.sv",
         "pilot_phase.sv"]
MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def progress(text):
    print(f"eqcheck block job: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="folder of release 3.0's RTL")
    parser.add_argument("--reference", required=True, help="folder of release 2.1's RTL")
    parser.add_argument("--sources", required=True, help="folder of the wrappers")
    parser.add_argument("--wrapper-top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--unset", choices=["fixed", "coupled"], default="fixed")
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so run it in the
    # real folder with the inputs one level below.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [str(kit / name) for name in MODELS]
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    grade = [os.path.realpath(Path(args.grade) / unit) for unit in UNITS]
    reference = [os.path.realpath(Path(args.reference) / unit) for unit in UNITS]
    reference.append(os.path.realpath(Path(args.sources) / f"{args.wrapper_top}.sv"))

    progress("writing release 3.0's reference with the macro models")
    subprocess.run(["gatesyn", "ref", "--top", "pilot_phase", "--lib", str(cells), "-D", "FUNCTIONAL",
                    "-o", str(inputs / "grade.v"), "--findings", str(inputs / "grade.findings")]
                   + grade + models, check=True)

    progress("synthesizing release 2.1 with its output stage and the macro models")
    script = Path(__file__).resolve().parent / "pilot_block_synth.tcl"
    synthesis = work / "synthesis"
    synthesis.mkdir(exist_ok=True)
    with open(work / "synthesis.log", "w") as log:
        subprocess.run(["gatesyn", str(script), str(synthesis), args.wrapper_top] + reference + models,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    shutil.copy(synthesis / f"{args.wrapper_top}.v", inputs / "reference.v")
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(synthesis / "stages", inputs / "stages")

    job = work / "job.yaml"
    lines = [
        "input_paths:",
        "  - ['in/grade.v', 'in/grade.v.boxes']",
        "  - ['in/reference.v', 'in/grade.v.boxes']",
        "verilog_design1_top: 'pilot_phase'",
        f"verilog_design2_top: '{args.wrapper_top}'",
        f"liberty_files: ['{cells}']",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk]",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0}",
        "reset_cycles: 4",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
        "hints: ['in/stages']",
    ]
    if args.unset == "coupled":
        lines.append("unset_registers: coupled")
    job.write_text("\n".join(lines) + "\n")
    progress(f"wrote {job}")

    progress("proving release 3.0's pilot phase against release 2.1's with its output stage")
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    progress(f"exit {result.returncode}: {verdict} after {time.monotonic() - start:.0f} s")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
