#!/usr/bin/env python3
"""Mutants of release 2.1's new logic against its testbench."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def read_mutants(path):
    mutants = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"new mutants: unparsed line in {path}: {line}")
        name, file_name, text, replacement = fields
        mutants.append((name, file_name, text.replace("\\n", "\n"), replacement.replace("\\n", "\n")))
    if not mutants or mutants[0][0] != "control":
        sys.exit(f"new mutants: {path} must begin with the control row")
    return mutants


def prepare(mutant, source, design, config, work):
    name, file_name, text, replacement = mutant
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    if file_name:
        path = folder / "rtl" / file_name
        content = path.read_text()
        if content.count(text) != 1:
            raise RuntimeError(f"{name}: the text occurs {content.count(text)} times in {file_name}")
        path.write_text(content.replace(text, replacement))
    design_copy = json.loads(Path(design).read_text())
    design_copy["files"] = [str(folder / "rtl" / Path(file).name) for file in design_copy["files"]]
    (folder / "design.json").write_text(json.dumps(design_copy, indent=2))
    text = Path(config).read_text()
    text, count = re.subn(r'^design = ".*"$', f'design = "{folder / "design.json"}"', text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{config} names no design")
    (folder / "signoff.toml").write_text(text)
    return folder


def run(mutant, folder, timeout, threads):
    log = folder / "bench.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["signoff", "run", str(folder / "signoff.toml"), "--only", "bench",
                                     "-j", str(threads), "--out", str(folder / "signoff")], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            return mutant[0], "timeout", ""
    report = folder / "signoff" / "report.json"
    if not report.exists():
        return mutant[0], "error", f"no report, exit {status}"
    bench = json.loads(report.read_text()).get("checks", {}).get("bench")
    if not bench or bench.get("status") not in ("pass", "fail"):
        return mutant[0], "error", f"no bench verdict, exit {status}"
    failed = [item["name"].replace("run/test=", "") for item in bench.get("items", [])
              if item.get("status") == "fail"]
    return mutant[0], bench["status"], ", ".join(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--source", required=True, help="release 2.1's patched source folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4, help="bench runs at a time within each job")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True, help="result table")
    arguments = parser.parse_args()

    mutants = read_mutants(arguments.mutants)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    folders = {}
    for mutant in mutants:
        try:
            folders[mutant[0]] = prepare(mutant, Path(arguments.source), arguments.design, arguments.config, work)
        except RuntimeError as error:
            sys.exit(f"new mutants: {error}")
    print(f"new mutants: {len(mutants) - 1} mutants and the control, {arguments.jobs} at a time", flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, mutant, folders[mutant[0]], arguments.timeout, arguments.threads) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail = future.result()
            results[name] = (verdict, detail)
            print(f"new mutants: {name}: bench {verdict} {detail}", flush=True)

    faults = []
    lines = ["mutant\tbench\tfailing runs"]
    for name, _, _, _ in mutants:
        verdict, detail = results[name]
        lines.append(f"{name}\t{verdict}\t{detail}")
        if name == "control" and verdict != "pass":
            faults.append("the control does not pass")
        elif name != "control" and verdict != "fail":
            faults.append(f"{name} {'survives' if verdict == 'pass' else 'was not judged (' + verdict + ')'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    caught = sum(1 for name in results if name != "control" and results[name][0] == "fail")
    print(f"new mutants: {caught} of {len(mutants) - 1} caught; wrote {arguments.out}")
    if faults:
        print("new mutants: FAIL, " + "; ".join(faults))
        sys.exit(1)
    print("new mutants: PASS")


if __name__ == "__main__":
    main()
