#!/usr/bin/env python3
# Equivalence job for the placed netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CLOCKS = ["clk_core", "clk_cfg", "clk_adc", "clk_fec"]


def progress(text):
    print(f"eqcheck job: {text}", flush=True)


def liberty_files(masters):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    files = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    for master in masters:
        files.append(sram / f"{master}_slow_1p08V_125C.lib")
    for path in files:
        if not path.is_file():
            raise SystemExit(f"eqcheck job: missing {path}")
    return [str(path) for path in files]


def strip_scan_outputs(source, target):
    """Copy the netlist with scan_out turned from a port into a wire."""
    text = source.read_text()
    header_end = text.index(");")
    header = text[:header_end]
    if "scan_out" not in header:
        raise SystemExit("eqcheck job: the netlist has no scan_out port")
    header = re.sub(r",\s*scan_out\b", "", header)
    body, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
    if count != 1:
        raise SystemExit("eqcheck job: no single scan_out declaration in the netlist")
    target.write_text(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True, help="command that writes the reference")
    parser.add_argument("--checker", required=True, help="command that runs the job")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--from-reset", action="append", default=[], metavar="PORT",
                        help="start both designs from this active-low reset, held with the others at once")
    parser.add_argument("--models", metavar="FILE",
                        help="SRAM models read with the RTL instead of comparing the masters at their pins; "
                             "the netlist must hold the same models")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Compare the SRAM masters that the build names at their pins, or none
    # where the SRAMs come as models
    masters = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist").split()
    if args.models:
        masters = []

    # The checker refuses links and inputs in its own folder, so run it in the
    # real folder with the inputs one level below.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files(masters)

    progress("writing the RTL reference without scan_out")
    reference = inputs / "ref.v"
    command = shlex.split(args.reference) + ["--top", args.top]
    for library in libraries:
        command += ["--lib", library]
    command += ["-o", str(reference), "--findings", str(inputs / "ref.findings"), "--remove-port", "scan_out"]
    command += [os.path.realpath(path) for path in args.rtl]
    if args.models:
        progress(f"reading the SRAMs as the models of {args.models}")
        command.append(os.path.realpath(args.models))
    subprocess.run(command, check=True)

    progress("copying the placed netlist without scan_out")
    strip_scan_outputs(Path(args.netlist), inputs / "net.v")

    stages = os.path.realpath(args.stages)
    hints = []
    if os.path.isdir(stages):
        link = inputs / "stages"
        if not link.exists():
            subprocess.run(["cp", "-r", stages, str(link)], check=True)
        hints = ["in/stages"]

    job = work / "job.yaml"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: reset" if args.from_reset else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if args.from_reset:
        lines.append("reset: {" + ", ".join(f"{port}: 0" for port in args.from_reset) + "}")
        lines.append("reset_cycles: 4")
    if hints:
        lines.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    job.write_text("\n".join(lines) + "\n")
    progress(f"wrote {job}")

    progress("proving the netlist against the RTL")
    start = time.monotonic()
    result = subprocess.run(shlex.split(args.checker) + ["--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    progress(f"exit {result.returncode}: {verdict} after {time.monotonic() - start:.0f} s")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
