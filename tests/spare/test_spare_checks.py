#!/usr/bin/env python3
# Checks of the spare layout on spoiled copies

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
SPOIL = ROOT / "tests" / "spare" / "spoil.tcl"
CHECKS = ["clocks", "resets", "reset trees", "floorplan", "scan shift"]
FLOORPLAN_GROUPS = "macros,halos,region,pins,layers,chains,placement"
ABSENT = "spare_absent_0"


def unlist_flop(lines):
    """Takes the first spare flop off the list, so that it is judged as a working flop."""
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "spare" and fields[2] == "sg13g2_sdfrbp_1":
            return lines[:index] + lines[index + 1:], fields[1]
    raise RuntimeError("the list holds no spare flop")


def add_absent(lines):
    """Lists a spare that the layout does not hold, in the first listed cluster."""
    cluster = next(line.split("\t")[3] for line in lines if line.startswith("spare\t"))
    return lines + [f"spare\t{ABSENT}\tsg13g2_inv_1\t{cluster}"], ABSENT


# Each case: name, spoil of the layout, change of the list, checks that must fail
CASES = [
    ("unspoiled", None, None, set()),
    ("spare input left open", "input_open", None, set(CHECKS)),
    ("spare output loaded", "output_loaded", None, set(CHECKS)),
    ("spare moved into a macro halo", "halo", None, set(CHECKS)),
    ("spare flop left off the list", None, unlist_flop, {"clocks", "floorplan", "scan shift"}),
    ("listed name not in the layout", None, add_absent, set(CHECKS)),
]


# Faults that the spare rule must report on each spoil
RULE_FAULTS = {
    "spare input left open": ["{name} input D is open"],
    "spare output loaded": ["{name} output X is not open"],
    "spare moved into a macro halo": ["{name} at (", "stands in no row", "in the halo of", "in the placement blockage"],
    "listed name not in the layout": ["{name} is not in the layout"],
}


def expected_texts(case, check, name, summary):
    """Texts that the check's output must hold, given the spoiled cell's name and the list's summary."""
    if case == "spare flop left off the list":
        return [{"clocks": f"no rising clock arrives at {name}/CLK",
                 "floorplan": f"1 scan flops on no chain, such as {name}",
                 "scan shift": "1 scan flops are outside every chain"}.get(check, f"{summary}, 0 faults")]
    if case in RULE_FAULTS:
        return [summary] + [text.format(name=name) for text in RULE_FAULTS[case]]
    return [f"PASS spare rule: {summary}" if check == "floorplan" else f"{summary}, 0 faults"]


def command(check, layout, folder, arguments):
    """Returns the command and environment of one check on one copy."""
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("SPARE_LIST", "SPARE_DEF", "CHECK_SPARE_LIST", "CHECK_SPARE_DEF")}
    environment["FLOW_OUT"] = str(folder)
    spares = ["--spares", str(layout["list"])]
    if check in ("clocks", "reset trees"):
        script = "check_clocks.tcl" if check == "clocks" else "check_reset_trees.tcl"
        environment.update(CHECK_DEF=str(layout["def"]), CHECK_SPEF=str(layout["spef"]),
                           CHECK_SPARE_LIST=str(layout["list"]))
        return shlex.split(arguments.layout) + [str(SCRIPTS / script)], environment
    if check == "resets":
        return ([sys.executable, str(SCRIPTS / "check_resets.py"), "--netlist", str(layout["netlist"]),
                 "--liberty", *arguments.liberty, "--spare-def", str(layout["def"])] + spares, environment)
    if check == "floorplan":
        return ([sys.executable, str(SCRIPTS / "check_floorplan.py"), "--placed-def", str(layout["def"]),
                 "--settings", str(ROOT / "flow" / "settings.tcl"), "--only", FLOORPLAN_GROUPS] + spares, environment)
    return ([sys.executable, str(SCRIPTS / "scan_shift.py"), "--netlist", str(layout["netlist"]),
             "--liberty", arguments.cell_liberty, "--work", str(folder / "scan"), "--simulator", arguments.simulator,
             "--spare-def", str(layout["def"])] + spares, environment)


def make_copy(number, case, arguments, build):
    """Writes the spoiled layout and list of one case and returns their paths and the spoiled name."""
    name, spoil, change, _ = case
    folder = arguments.work / f"case_{number}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    layout = {"def": build / "9_final.def", "netlist": build / "9_final.v", "spef": build / "9_final.spef",
              "list": build / "spare_list.tsv"}
    spoiled = None
    if spoil is not None:
        environment = dict(os.environ, FLOW_OUT=str(folder), SPOIL_KIND=spoil, SPOIL_OUT=str(folder),
                           SPOIL_DB=str(build / "9_final.odb"), SPOIL_LIST=str(layout["list"]))
        result = subprocess.run(shlex.split(arguments.layout) + [str(SPOIL)], capture_output=True, text=True,
                                cwd=ROOT, env=environment, timeout=600)
        (folder / "spoil.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("spoil: ")]
        if result.returncode != 0 or not lines or not (folder / "9_final.def").is_file():
            raise RuntimeError(f"{name}: the spoil did not run (exit {result.returncode}), see {folder / 'spoil.log'}")
        spoiled = lines[0].split()[1]
        print(f"  {name}: {lines[0]}", flush=True)
        layout.update({"def": folder / "9_final.def", "netlist": folder / "9_final.v"})
    if change is not None:
        lines, spoiled = change(layout["list"].read_text().splitlines())
        layout["list"] = folder / "spare_list.tsv"
        layout["list"].write_text("\n".join(lines) + "\n")
        print(f"  {name}: list changed at {spoiled}", flush=True)
    kinds = [line.split("\t")[0] for line in layout["list"].read_text().splitlines()]
    summary = f"{kinds.count('spare')} spares and {kinds.count('tie')} ties held to the spare rule"
    return layout, spoiled, summary


def run_check(check, layout, folder, arguments):
    program, environment = command(check, layout, folder, arguments)
    start = time.monotonic()
    try:
        result = subprocess.run(program, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                env=environment, timeout=arguments.timeout)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        code, output = None, f"timed out after {arguments.timeout} s"
    log = folder / f"{check.replace(' ', '_')}.log"
    log.write_text(output)
    return code, output, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder of the spare layout")
    parser.add_argument("--work", type=Path, help="folder of the spoiled copies (default BUILD/test_checks)")
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty of the cells and SRAMs")
    parser.add_argument("--cell-liberty", required=True, help="the kit's slow Liberty of the cells")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()
    arguments.work = arguments.work or arguments.build / "test_checks"
    build = arguments.build
    start = time.monotonic()

    needed = [build / name for name in ("9_final.odb", "9_final.def", "9_final.v", "9_final.spef", "spare_list.tsv")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print(f"FAIL the spare layout is not built: {', '.join(missing)} missing")
        print("0 passed, 1 failed")
        return 1

    # Make the spoiled copies
    print(f"spoiling copies of {build}", flush=True)
    try:
        with ThreadPoolExecutor(arguments.jobs) as pool:
            copies = list(pool.map(lambda item: make_copy(item[0], item[1], arguments, build), enumerate(CASES)))
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"copies made in {time.monotonic() - start:.0f} s", flush=True)

    # Run every check on every copy
    def judge(item):
        number, check = item
        name, _, _, failing = CASES[number]
        layout, spoiled, summary = copies[number]
        code, output, seconds, log = run_check(check, layout, arguments.work / f"case_{number}", arguments)
        texts = expected_texts(name, check, spoiled, summary)
        found = all(text in output for text in texts)
        if check in failing:
            good = code is not None and code != 0 and found and "Traceback" not in output
        else:
            good = code == 0 and found
        verdict = "pass" if code == 0 else "fail"
        print(f"  {'ok   ' if good else 'WRONG'} {check:11} on {name}: {verdict} (exit {code}, {seconds:.1f} s)",
              flush=True)
        if not good:
            print(f"        expected {'fail' if check in failing else 'pass'} with {texts}, see {log}", flush=True)
        return (number, check), (good, verdict, seconds)

    print(f"running {len(CHECKS)} checks on {len(CASES)} copies, {arguments.jobs} at a time", flush=True)
    items = [(number, check) for number in range(len(CASES)) for check in CHECKS]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = dict(pool.map(judge, items))

    # Print the matrix of verdicts
    print(f"{'case':32}" + "".join(f"{check:>13}" for check in CHECKS))
    for number, (name, _, _, _) in enumerate(CASES):
        cells = []
        for check in CHECKS:
            good, verdict, seconds = results[(number, check)]
            cells.append(f"{verdict + ('' if good else '!') + f' {seconds:.0f}s':>13}")
        print(f"{name:32}" + "".join(cells))
    passed = sum(good for good, _, _ in results.values())
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed in {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
