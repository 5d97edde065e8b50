#!/usr/bin/env python3
"""Four-state reset simulation of the RTL"""

import argparse
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

from sim_run import RunError, cell_library, parse, simulate, sram_models, write_file_list  # noqa: E402

PREFIX = "xcheck:"
PATTERNS = {
    "start": r"scenario (\w+), minimum lengths core ([\d.]+), cfg ([\d.]+), adc ([\d.]+), fec ([\d.]+) ns",
    "omit": r"leaving rst_(\w+)_n unasserted",
    "assert": r"asserting (.+) at ([\d.]+) ns",
    "release": r"(.+) released at ([\d.]+) ns",
    "first": r"(\w+) unknown at ([\d.]+) ns",
    "output": r"(\w+) checked (\d+) unknown (\d+) (PASS|FAIL)",
    "summary": r"(\d+) passed, (\d+) failed",
}
OUTPUTS = ["m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
           "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "scan_out"]
RESETS = ["core", "cfg", "adc", "fec"]


def minimum_lengths(spec):
    """Reads the minimum assertion of each reset from the interface specification."""
    text = Path(spec).read_text()
    heading = re.search(r"^Minimum reset length\n[~=^-]+\n", text, re.M)
    if not heading:
        raise RunError(f"{spec} has no section 'Minimum reset length'")
    section = text[heading.start():]
    lengths = {}
    for reset in RESETS:
        match = re.search(rf"\* - ``rst_{reset}_n``\s*\n\s*- ([^\n]+)", section)
        if not match:
            raise RunError(f"{spec}: no minimum length for rst_{reset}_n")
        value = re.search(r"([\d.]+) ns", match.group(1))
        if not value:
            raise RunError(f"{spec}: unparsed minimum length for rst_{reset}_n: {match.group(1)}")
        lengths[reset] = float(value.group(1))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--spec", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--netlist", help="run a netlist in place of the RTL")
    parser.add_argument("--scenarios", default="all,core,cfg,adc,fec")
    parser.add_argument("--omit", default="", help="leave this reset out of the first reset")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=float, default=900.0)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    scenarios = arguments.scenarios.split(",")
    try:
        lengths = minimum_lengths(arguments.spec)
        print("xcheck: minimum reset lengths " + ", ".join(f"rst_{reset}_n {lengths[reset]} ns"
                                                          for reset in RESETS), flush=True)

        # List the design with the kit's cell and memory models
        bench = ROOT / "tests/dft/xcheck_tb.sv"
        if arguments.netlist:
            if not Path(arguments.netlist).is_file():
                raise RunError(f"{arguments.netlist} not found")
            print(f"xcheck: netlist {arguments.netlist}", flush=True)
            files = sram_models() + [arguments.netlist, bench]
        else:
            design = json.loads(Path(arguments.design).read_text())
            sources = [ROOT / name for name in design["files"]]
            packages = [path for path in sources if path.name.endswith("_pkg.sv")]
            others = [path for path in sources if path not in packages]
            files = packages + sram_models() + others + [bench]
        write_file_list(work / "files.f", ["FUNCTIONAL"], cell_library(), files)
    except (RunError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: FAIL, {error}")
        return 1

    # Run each scenario
    table = {}
    failures = []
    for scenario in scenarios:
        print(f"xcheck: scenario {scenario}", flush=True)
        plusargs = [f"+scenario={scenario}", f"+cycles={arguments.cycles}"]
        plusargs += [f"+rst_{reset}_ns={lengths[reset]}" for reset in RESETS]
        if arguments.omit:
            plusargs.append(f"+omit={arguments.omit}")
        log = work / f"xcheck_{scenario}.log"
        try:
            code, lines = simulate(arguments.simulator, work / "files.f", "xcheck_tb", plusargs, log, PREFIX,
                                   arguments.timeout)
            parsed = parse(lines, PATTERNS, PREFIX)
        except RunError as error:
            failures.append(f"{scenario}: {error}")
            table[scenario] = {}
            continue
        results = {match.group(1): (int(match.group(2)), int(match.group(3)), match.group(4))
                   for name, match in parsed if name == "output"}
        table[scenario] = results
        if not any(name == "summary" for name, _ in parsed):
            failures.append(f"{scenario}: the bench gave no summary, see {log}")
        missing = [output for output in OUTPUTS if output not in results]
        if missing:
            failures.append(f"{scenario}: no result for {', '.join(missing)}")
        unknown = [output for output, (_, count, verdict) in results.items() if count or verdict != "PASS"]
        if unknown:
            failures.append(f"{scenario}: unknown or unchecked {', '.join(unknown)}")
        if code != 0:
            failures.append(f"{scenario}: simulator exit {code}, see {log}")

    # Report unknown samples per output and scenario
    print("xcheck: output          " + "".join(f"{scenario:>8}" for scenario in scenarios))
    for output in OUTPUTS:
        cells = []
        for scenario in scenarios:
            result = table.get(scenario, {}).get(output)
            cells.append(f"{'-' if result is None else result[1]:>8}")
        print(f"xcheck: {output:16}" + "".join(cells))
    print("xcheck: figures are unknown samples, taken on every cycle of each output's own clock")
    for failure in failures:
        print(f"xcheck: FAIL, {failure}")
    if failures:
        return 1
    print(f"xcheck: PASS, {len(scenarios)} scenarios")
    return 0


if __name__ == "__main__":
    sys.exit(main())
