#!/usr/bin/env python3
# Port values of a counterexample, as a table and as a stimulus file

import argparse
import sys

PORTS = [("rst_n", 1), ("in_valid", 1), ("in_kind", 2), ("in_first", 1), ("in_last", 1), ("in_abort", 1),
         ("in_i", 8), ("in_q", 8), ("in_scr", 2), ("in_hbit", 1), ("in_tag", 21)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("witness", help="counterexample in the AIGER witness form")
    parser.add_argument("map", help="symbol map written with the AIGER model")
    parser.add_argument("--stimulus", required=True, help="file of one hexadecimal word a cycle")
    args = parser.parse_args()

    positions = {}
    for line in open(args.map):
        words = line.split()
        if words and words[0] == "input":
            positions[(words[3], int(words[2]))] = int(words[1])
    missing = [name for name, width in PORTS for bit in range(width) if (name, bit) not in positions]
    if missing:
        sys.exit(f"witness stimulus: the map lacks {sorted(set(missing))}")

    lines = [line.strip() for line in open(args.witness) if line.strip() and not line.startswith(("#", "."))]
    inputs = max(positions.values()) + 1
    frames = [line for line in lines if len(line) >= inputs and set(line) <= {"0", "1", "x"}]
    frames = frames[1:] if len(frames) > 1 and len(lines[0]) != len(frames[1]) else frames
    frames = [line for line in frames if len(line) == len(frames[-1])]
    if not frames:
        sys.exit("witness stimulus: no input frames in the witness")

    print("cycle " + " ".join(name for name, _ in PORTS))
    words = []
    for cycle, frame in enumerate(frames):
        values = []
        word = 0
        for name, width in PORTS:
            value = 0
            for bit in range(width):
                level = frame[positions[(name, bit)]]
                value |= (1 if level == "1" else 0) << bit
            values.append(value)
            word = (word << width) | value
        words.append(word)
        print(f"{cycle} " + " ".join(f"{value:#x}" if value > 1 else str(value) for value in values))
    with open(args.stimulus, "w") as stream:
        for word in words:
            stream.write(f"{word:013x}\n")
    print(f"witness stimulus: {len(words)} cycles written to {args.stimulus}", file=sys.stderr)


if __name__ == "__main__":
    main()
