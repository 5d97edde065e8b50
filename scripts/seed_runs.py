#!/usr/bin/env python3
# Bench runs over seeds and periods

import argparse
import concurrent.futures
import shlex
import subprocess
import sys
import time
from pathlib import Path

LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]


def seed_list(text):
    if "-" in text:
        first, last = text.split("-", 1)
        return list(range(int(first), int(last) + 1))
    return [int(seed) for seed in text.split(",")]


def verdict(returncode, lines):
    # A run passes only when it ends on its pass line with nothing failed before it
    failed = [line for line in lines if "BENCH FAIL" in line or "BENCH ERROR" in line
              or "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    if returncode != 0:
        return "fail", f"exit {returncode}" + (f": {failed[0]}" if failed else "")
    if failed:
        return "fail", failed[0]
    if not passed:
        return "fail", "no BENCH PASS line at the end"
    return "pass", ""


def run_one(bench, label, run, seed, period, start, out):
    name = f"{label}.{run.replace('+', '').replace(' ', ',')}.seed{seed}.{period}"
    log = out / f"{name}.log"
    command = LIMITS + [str(bench), "+verilator+seed+1"] + shlex.split(run) + \
        [f"+seed={seed}", f"+period_ns={period}"] + start
    began = time.time()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=900)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = "time-out"
    lines = log.read_text(errors="replace").splitlines()
    if returncode == "time-out":
        status, reason = "fail", "time-out after 900 s"
    else:
        status, reason = verdict(returncode, lines)
    return label, run, seed, period, status, reason, time.time() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", action="append", default=[], metavar="LABEL=BINARY",
                        help="compiled bench of the RTL, such as rtl=build/.../bench/obj/bench")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=BINARY",
                        help="compiled bench of a netlist, run from the start state below")
    parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS:SEEDS",
                        help="a run's plusargs and its seeds, such as '+test=resets:1-8'")
    parser.add_argument("--period", action="append", required=True, help="clk_core period in ns")
    parser.add_argument("--start", default="+verilator+rand+reset+2",
                        help="plusargs of the start state for netlist benches")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = []
    benches = [(entry, []) for entry in args.bench] + [(entry, shlex.split(args.start)) for entry in args.netlist]
    if not benches:
        sys.exit("seed runs: no bench given")
    for entry, start in benches:
        label, _, binary = entry.partition("=")
        if not binary or not Path(binary).is_file():
            sys.exit(f"seed runs: no bench binary for {entry}")
        for run_entry in args.run:
            run, _, seeds = run_entry.rpartition(":")
            if not run or not seeds:
                sys.exit(f"seed runs: {run_entry} is not PLUSARGS:SEEDS")
            for seed in seed_list(seeds):
                for period in args.period:
                    jobs.append((Path(binary).resolve(), label, run, seed, period, start, out))

    # Run every combination and report each as it ends
    print(f"seed runs: {len(jobs)} runs on {args.jobs} jobs", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda job: run_one(*job), jobs):
            label, run, seed, period, status, reason, seconds = result
            print(f"seed runs: {status} {label} {run} seed {seed} at {period} ns ({seconds:.0f} s)"
                  + (f": {reason}" if reason else ""), flush=True)
            results.append(result)

    failed = [result for result in results if result[4] != "pass"]
    print(f"seed runs: {len(results) - len(failed)} of {len(results)} runs pass")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
