#!/usr/bin/env python3
# Spare list left in the environment

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RULE = "held to the spare rule"
UNREAD = "no spare list is read"
LAYOUT_FILES = ["9_final.def", "9_final.spef", "9_final.v"]
SPARE_FILES = LAYOUT_FILES + ["spare_list.tsv", "1_floorplan.def"]


def link_build(source, folder, names):
    """Makes a build folder whose final files are links to another's, so that logs land in it."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    missing = [name for name in names if not (source / name).is_file()]
    if missing:
        raise RuntimeError(f"{source} is not built: {', '.join(missing)} missing")
    for name in names:
        (folder / name).symlink_to((source / name).resolve())


def run(command, environment, log):
    print(f"  running {' '.join(command)}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                            env=environment, timeout=1800)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def read(path):
    return path.read_text() if path.is_file() else ""


def judge(name, good, detail):
    print(f"  {'passed' if good else 'failed'}: {name}{'' if good else ', ' + detail}", flush=True)
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plain-build", type=Path, required=True, help="routed build without spares")
    parser.add_argument("--spare-build", type=Path, required=True, help="routed build of the spare ECO")
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    options = parser.parse_args()
    make = shlex.split(options.make) + ["--no-print-directory"]
    spare_list = options.spare_build / "spare_list.tsv"
    results = []

    # Leave the spare ECO's own list in the environment, under both names
    stray = dict(os.environ, SPARE_LIST=str(spare_list), SPARE_DEF=str(options.spare_build / "9_final.def"),
                 CHECK_SPARE_LIST=str(spare_list), CHECK_SPARE_DEF=str(options.spare_build / "9_final.def"))

    # Checks of a layout without spares ignore it
    print(f"test stray spare list: checks of {options.plain_build} with the spare list in the environment", flush=True)
    plain = options.work / "plain"
    try:
        link_build(options.plain_build, plain, LAYOUT_FILES)
        link_build(options.spare_build, options.work / "spare", SPARE_FILES)
    except (RuntimeError, OSError) as error:
        print(f"  failed: {error}")
        print("0 passed, 1 failed")
        return 1
    code, output = run(make + ["check-clocks", "check-reset-trees", "check-resets", f"BUILD={plain}",
                               "-o", str(plain / "9_final.def")], stray, options.work / "plain.log")
    clocks = read(plain / "check_clocks.log")
    trees = read(plain / "check_reset_trees.log")
    results.append(judge("the checks pass", code == 0, f"exit {code}, see {options.work / 'plain.log'}"))
    results.append(judge("check clocks reads no spare list", f"check clocks: {UNREAD}" in clocks and RULE not in clocks,
                         f"see {plain / 'check_clocks.log'}"))
    results.append(judge("check reset trees reads no spare list",
                         f"check reset trees: {UNREAD}" in trees and RULE not in trees,
                         f"see {plain / 'check_reset_trees.log'}"))
    results.append(judge("check resets reads no spare list", "check resets: PASS" in output and RULE not in output,
                         f"see {options.work / 'plain.log'}"))

    # A clock check started without the make target's variable fails
    print("test stray spare list: clock check started without CHECK_SPARE_LIST", flush=True)
    bare = {key: value for key, value in stray.items() if key != "CHECK_SPARE_LIST"}
    bare.update(FLOW_OUT=str(plain), CHECK_DEF=str(plain / "9_final.def"), CHECK_SPEF=str(plain / "9_final.spef"))
    code, output = run(shlex.split(options.layout) + [str(ROOT / "scripts" / "check_clocks.tcl")], bare,
                       options.work / "bare.log")
    results.append(judge("the clock check fails", code != 0 and "CHECK_SPARE_LIST is not set" in output,
                         f"exit {code}, see {options.work / 'bare.log'}"))

    # The spare checks still read the list from their own command line
    print("test stray spare list: spare checks with another list in the environment", flush=True)
    spare = options.work / "spare"
    absent = str(options.work / "absent_list.tsv")
    wrong = dict(os.environ, SPARE_LIST=absent, SPARE_DEF=absent, CHECK_SPARE_LIST=absent, CHECK_SPARE_DEF=absent)
    code, output = run(make + ["spare-checks", f"SPARE_BUILD={spare}",
                               "SPARE_CHECK_TARGETS=check-clocks check-reset-trees check-resets",
                               "-o", str(spare / "9_final.def"), "-o", str(spare / "1_floorplan.def")],
                       wrong, options.work / "spare.log")
    clocks = read(spare / "check_clocks.log")
    trees = read(spare / "check_reset_trees.log")
    results.append(judge("the spare checks pass", code == 0, f"exit {code}, see {options.work / 'spare.log'}"))
    for name, text in (("check clocks", clocks), ("check reset trees", trees), ("check resets", output)):
        held = f"{name}: " in text and f"{RULE}, 0 faults" in text and absent not in text
        results.append(judge(f"{name} holds the spares to their rule", held, f"see the logs in {spare}"))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
