#!/usr/bin/env python3
"""Hand-off view timing against sign-off"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "view_timing.tcl"
RESULT = re.compile(r"^view timing: (\S+) (\S+) setup (-?[\d.]+) ns, hold (-?[\d.]+) ns$", re.M)

# Worst slack compared at each corner: setup at the slow one, hold at the fast one
COMPARED = {"slow": "setup", "fast": "hold"}


class TimingError(Exception):
    pass


# Time one mode at one corner in the layout tool
def run_session(layout, views, work, mode, corner, timeout):
    log = work / f"{mode}_{corner}.log"
    environment = os.environ | {"VIEW_DIR": str(views), "VIEW_WORK": str(work), "VIEW_MODE": mode,
                                "VIEW_CORNER": corner, "VIEW_THREADS": "1"}
    command = shlex.split(layout) + [str(SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise TimingError(f"{mode} {corner}: the layout tool is missing ({error})")
    except subprocess.TimeoutExpired:
        raise TimingError(f"{mode} {corner}: no result after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    found = [match for match in RESULT.finditer(result.stdout) if match.group(1, 2) == (mode, corner)]
    if result.returncode != 0 or len(found) != 1:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise TimingError(f"{mode} {corner}: exit {result.returncode}, no slack line (see {log})\n{tail}")
    return {"setup": float(found[0].group(3)), "hold": float(found[0].group(4))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="layout_def", type=pathlib.Path, required=True,
                        help="routed DEF that the views were written from")
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    views = options.views.resolve()
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    corners = {"slow": options.slow, "fast": options.fast}

    # Read the sign-off figures of the same layout
    print(f"view timing: sign-off figures from {options.signoff / 'report.json'}", flush=True)
    try:
        report = json.loads((options.signoff / "report.json").read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"view timing: FAIL, no sign-off figures ({error})")
        return 1
    digest = hashlib.sha256(options.layout_def.read_bytes()).hexdigest()
    # A frozen check lists its start layout too, so the path must match in full where it can
    signed = [value for name, value in inputs.items()
              if os.path.normpath(name) == os.path.normpath(str(options.layout_def))]
    if not signed:
        signed = [value for name, value in inputs.items() if name.endswith(options.layout_def.name)]
    if signed != [digest]:
        print(f"view timing: FAIL, the sign-off report is not of {options.layout_def}")
        return 1

    # Time every mode at both corners
    jobs = {}
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for mode in options.modes:
            for role, corner in corners.items():
                print(f"view timing: {mode} at {corner}", flush=True)
                jobs[pool.submit(run_session, options.layout, views, work, mode, corner, options.timeout)] = (mode, role)
        for job in concurrent.futures.as_completed(jobs):
            try:
                results[jobs[job]] = job.result()
            except TimingError as error:
                failures.append(str(error))

    # Compare with sign-off
    print(f"view timing: tolerance {options.tolerance_ps:g} ps on setup at {options.slow} and hold at {options.fast}")
    print(f"  {'mode':6s} {'corner':16s} {'check':6s} {'views (ns)':>12s} {'sign-off (ns)':>14s} {'difference (ps)':>16s}")
    for mode in options.modes:
        for role, corner in corners.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    failures.append(f"sign-off report has no {key}")
                    continue
                if (mode, role) not in results:
                    continue
                ours = results[(mode, role)][check]
                theirs = float(figures[key])
                difference = (ours - theirs) * 1000
                compared = COMPARED[role] == check
                verdict = "" if not compared else ("ok" if abs(difference) <= options.tolerance_ps else "OFF")
                print(f"  {mode:6s} {corner:16s} {check:6s} {ours:12.4f} {theirs:14.4f} {difference:16.1f}  "
                      f"{verdict or 'not compared'}")
                if verdict == "OFF":
                    failures.append(f"{mode} {corner} {check}: {ours:.4f} ns against sign-off's {theirs:.4f} ns")
    if failures:
        print(f"view timing: FAIL, {len(failures)} problems")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("view timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
