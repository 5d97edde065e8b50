#!/usr/bin/env python3
"""Signal-to-noise estimate unit test: RTL against the model."""

import argparse
import math
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from cases import CASES, KIND_HEADER  # noqa: E402
from expect import expected_lines  # noqa: E402

HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM_MODELS = PDK / "libs.ref" / "sg13g2_sram" / "verilog"


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulation(template, work, seed):
    """Simulator command for the RTL bench, without its plusargs"""
    work.mkdir(parents=True, exist_ok=True)
    sources = [
        ROOT / "rtl" / "demod_pkg.sv",
        ROOT / "rtl" / "cordic_atan2.sv",
        ROOT / "rtl" / "phase_estimator.sv",
        ROOT / "rtl" / "snr_subblock.sv",
        ROOT / "rtl" / "pilot_phase.sv",
        ROOT / "rtl" / "snr_window.sv",
        ROOT / "rtl" / "clock_gate.sv",
        ROOT / "rtl" / "sram_2p_512x32.sv",
        ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv",
        SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        HERE / "tb_snr.sv",
    ]
    for source in sources:
        if not source.exists():
            raise RuntimeError(f"missing source {source}")
    files = work / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top="tb_snr", seed=seed))


def register_simulation(template, work, seed):
    """Simulator command for the register bench"""
    work.mkdir(parents=True, exist_ok=True)
    sources = [
        ROOT / "rtl" / "demod_pkg.sv",
        ROOT / "rtl" / "csr.sv",
        ROOT / "rtl" / "clock_gate.sv",
        ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv",
        HERE / "tb_snr_csr.sv",
    ]
    for source in sources:
        if not source.exists():
            raise RuntimeError(f"missing source {source}")
    files = work / "files_csr.f"
    files.write_text("".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top="tb_snr_csr", seed=seed))


def write_operations(operations, path):
    codes = {"S": 0, "A": 1, "C": 2, "X": 2, "Y": 2, "W": 3, "R": 4, "N": 5}
    with open(path, "w") as handle:
        for operation in operations:
            kind = operation[0]
            gap = operation[1]
            fields = [0] * 8
            if kind == "S":
                fields = list(operation[2:10])
            elif kind in ("W", "R"):
                fields[7] = operation[2]
            handle.write(" ".join(str(value) for value in [codes[kind], gap] + fields) + "\n")


def compare(name, want, got):
    """Return mismatch messages between expected and RTL lines of one kind."""
    problems = []
    if len(want) != len(got):
        problems.append(f"{name}: {len(got)} lines from the RTL, {len(want)} from the model")
    for index, (a, b) in enumerate(zip(want, got)):
        if a != b:
            problems.append(f"{name} {index}: model '{a}', RTL '{b}'")
            break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--work", default=str(ROOT / "build" / "snr" / "unit"))
    parser.add_argument("--only", nargs="*", help="case names to run")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0

    def result(name, ok, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)

    try:
        simulator = simulation(arguments.simulator, work, arguments.seed)
    except RuntimeError as error:
        result("RTL sources", False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    names = arguments.only or list(CASES) + ["registers"]
    if "registers" in names:
        names.remove("registers")
        print("running the register bench", flush=True)
        try:
            command = register_simulation(arguments.simulator, work, arguments.seed)
            run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=600)
            output = run.stdout + run.stderr
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            run, output = None, str(error)
        (work / "registers_run.log").write_text(output)
        lines = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
        for line in lines:
            result(f"registers: {line[5:]}", line.startswith("PASS "))
        result("registers: bench ran to its end without errors",
               run is not None and run.returncode == 0 and "tb_snr_csr:" in output and bool(lines),
               "" if run is None else f"exit {run.returncode}")

    for name in names:
        if name not in CASES:
            result(f"{name}: known case", False, "no such case")
            continue
        print(f"writing case {name}", flush=True)
        operations = CASES[name](random.Random(f"{arguments.seed}:{name}"))
        try:
            headers, published, summary = expected_lines(operations)
        except Exception as error:  # a model that cannot run fails the case
            result(f"{name}: model run", False, f"{type(error).__name__}: {error}")
            continue
        print(f"  model: {len(headers)} complete headers, {len(published)} register changes; {summary}",
              flush=True)
        input_path = work / f"{name}_in.txt"
        output_path = work / f"{name}_out.txt"
        write_operations(operations, input_path)
        (work / f"{name}_model.txt").write_text("\n".join(headers + published) + "\n")
        output_path.unlink(missing_ok=True)
        print(f"running the RTL bench, case {name}, {len(operations)} operations", flush=True)
        try:
            run = subprocess.run(simulator + [f"+input={input_path}", f"+output={output_path}"],
                                 cwd=work, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            result(f"{name}: RTL run", False, "timed out")
            continue
        (work / f"{name}_run.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            print("\n".join("  " + line for line in (run.stdout + run.stderr).splitlines()[-10:]))
        result(f"{name}: RTL run without errors or assertions", run.returncode == 0, f"exit {run.returncode}")
        if not output_path.exists():
            result(f"{name}: RTL output", False, "no output file")
            continue
        lines = [line for line in output_path.read_text().split("\n") if line]
        rtl_headers = [line for line in lines if line.startswith("H ")]
        rtl_published = [line for line in lines if line.startswith("P ")]
        gated = [line for line in lines if line.startswith("ESTIMATOR ")]
        if gated:
            enabled, cycles = (int(value) for value in gated[0].split()[1:])
            print(f"  estimator clock enabled in {enabled} of {cycles} cycles")
        problems = compare("header", headers, rtl_headers)
        for problem in problems[:5]:
            print("  " + problem)
        result(f"{name}: header sums equal the model", not problems, f"{len(rtl_headers)} headers")
        problems = compare("registers", published, rtl_published)
        for problem in problems[:5]:
            print("  " + problem)
        result(f"{name}: published SEQ, SIGNAL and NOISE equal the model", not problems,
               f"{len(rtl_published)} changes")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
