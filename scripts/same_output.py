#!/usr/bin/env python3
# Compare the bench output of two benches run by seed_runs.py

import argparse
import difflib
import sys
from pathlib import Path


def bench_lines(path):
    # Leave out the command line and the simulator's own report, which name paths and times
    lines = path.read_text(errors="replace").splitlines()
    return [line for line in lines[1:] if not line.startswith("- ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of seed_runs.py")
    parser.add_argument("first", help="label of one bench")
    parser.add_argument("second", help="label of the other")
    args = parser.parse_args()

    folder = Path(args.folder)
    first_logs = sorted(folder.glob(f"{args.first}.*.log"))
    if not first_logs:
        sys.exit(f"same output: no {args.first} logs in {folder}")
    differing = 0
    for first in first_logs:
        second = folder / (args.second + first.name[len(args.first):])
        if not second.is_file():
            sys.exit(f"same output: no {second.name} beside {first.name}")
        one, other = bench_lines(first), bench_lines(second)
        if not one:
            sys.exit(f"same output: {first.name} holds no bench output")
        if one == other:
            print(f"same output: {first.name[len(args.first) + 1:-4]}: {len(one)} lines equal")
            continue
        differing += 1
        print(f"same output: {first.name[len(args.first) + 1:-4]}: output differs")
        for line in list(difflib.unified_diff(one, other, first.name, second.name, lineterm=""))[:20]:
            print("  " + line)
    print(f"same output: {len(first_logs) - differing} of {len(first_logs)} runs give the same output")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
