#!/usr/bin/env python3
"""Carrier loop: RTL against the model on frames with carrier offset and phase noise."""

import argparse
import cmath
import math
import random
import shlex
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import constellation as cn  # noqa: E402
from model.carrier_loop import CarrierLoop  # noqa: E402
from model.stream import KIND_DATA, Abort, FrameTag, Sym  # noqa: E402

SYMBOL_ONE = 64
LOCK_WINDOW = 200
START_WINDOW = 50
LOCK_LIMIT_DEG = 4.0
EVM_LIMIT_DB = -20.0
SIMULATION_TIMEOUT = 600


@dataclass
class Frame:
    modcod: int
    length: int
    loop_kp: int = 4
    loop_ki: int = 9
    phase_ramp: bool = False
    abort_after: int | None = None


@dataclass
class Run:
    name: str
    frames: list
    frequency: float
    phase_noise_deg: float
    noise: float
    seed: int


RUNS = [
    Run("mixed", [
        Frame(4, 2000),
        Frame(13, 2000, phase_ramp=True),
        Frame(19, 2500),
        Frame(26, 3000, phase_ramp=True),
        Frame(24, 1500, abort_after=700),
        Frame(28, 3000, loop_kp=3, loop_ki=8),
        Frame(14, 1500, loop_kp=5, loop_ki=10),
    ], frequency=2.0e-4, phase_noise_deg=0.3, noise=0.01, seed=11),
    Run("gains", [
        Frame(1, 800, loop_kp=0, loop_ki=0),
        Frame(22, 800, loop_kp=15, loop_ki=15),
        Frame(27, 800, loop_kp=2, loop_ki=6, abort_after=3),
        Frame(11, 800, loop_kp=6, loop_ki=12),
        Frame(18, 400, abort_after=399),
        Frame(25, 1200),
    ], frequency=-5.0e-4, phase_noise_deg=0.5, noise=0.03, seed=12),
]


def tag_word(tag):
    value = tag.modcod
    for width, field in ((1, tag.short_frame), (1, tag.pilots), (1, tag.dummy), (4, tag.eq_mu),
                         (1, tag.eq_freeze), (4, tag.loop_kp), (4, tag.loop_ki)):
        value = (value << width) | int(field)
    return value


def quantize(value):
    return max(-128, min(127, math.floor(value * SYMBOL_ONE + 0.5)))


def make_tokens(run):
    """Input tokens of a run: data symbols of each frame and an abort where a frame is cut."""
    rng = random.Random(run.seed)
    tokens = []
    sent = []
    carrier = rng.uniform(0, 2 * math.pi)
    walk = 0.0
    n = 0
    for frame in run.frames:
        points = cn.points(frame.modcod)
        tag = FrameTag(modcod=frame.modcod, short_frame=True, pilots=False,
                       loop_kp=frame.loop_kp, loop_ki=frame.loop_ki)

        # Pilot estimate: the carrier phase at the frame start, off by a few degrees
        start_phase = carrier + 2 * math.pi * run.frequency * n + walk + math.radians(rng.uniform(-15, 15))
        length = frame.length if frame.abort_after is None else frame.abort_after
        for k in range(length):
            angle = carrier + 2 * math.pi * run.frequency * n + walk
            point = rng.choice(points)
            sent.append(point)
            symbol = point * cmath.exp(1j * angle)
            symbol += complex(rng.gauss(0, run.noise), rng.gauss(0, run.noise))
            estimate = start_phase + (2 * math.pi * run.frequency * 0.7 * k if frame.phase_ramp else 0.0)
            phase = math.floor(estimate * 4096 / (2 * math.pi) + 0.5) & 0xFFF
            tokens.append(Sym(i=quantize(symbol.real), q=quantize(symbol.imag), kind=KIND_DATA,
                              first=(k == 0), last=(k == frame.length - 1), phase=phase,
                              tag=tag if k == 0 else None))
            walk += rng.gauss(0, math.radians(run.phase_noise_deg))
            n += 1
        if frame.abort_after is not None:
            tokens.append(Abort())
    return tokens, sent


def write_tokens(tokens, path, seed):
    """Token file for the bench; seed 0 gives the full rate, one symbol every two cycles."""
    rng = random.Random(seed)
    with open(path, "w") as handle:
        for token in tokens:
            gap = rng.randint(1, 3) if seed else 1
            if isinstance(token, Abort):
                handle.write(f"{gap} 0 0 0 1 0 0 0 0\n")
                continue
            tag = tag_word(token.tag) if token.tag else 0
            handle.write(f"{gap} 1 {int(token.first)} {int(token.last)} 0 "
                         f"{token.i & 0xFF:x} {token.q & 0xFF:x} {token.phase:x} {tag:x}\n")


def expected_lines(tokens):
    model = CarrierLoop()
    lines = []
    symbols = []
    segments = []
    start = 0
    for token in tokens:
        if not isinstance(token, Abort) and token.first:
            segments.append((start, len(model.errors)))
            start = len(model.errors)
        for out in model.step(token):
            if isinstance(out, Abort):
                lines.append("A")
                continue
            tag = tag_word(out.tag) if out.first else None
            symbols.append(complex(out.i, out.q) / SYMBOL_ONE)
            lines.append((out.first, out.last, out.i & 0xFF, out.q & 0xFF, tag))
    segments.append((start, len(model.errors)))
    return lines, symbols, model.errors, [s for s in segments if s[1] > s[0]]


def parse_output(path):
    lines = []
    for text in Path(path).read_text().splitlines():
        fields = text.split()
        if fields == ["A"]:
            lines.append("A")
        elif len(fields) == 6 and fields[0] == "S":
            first = int(fields[1])
            lines.append((first, int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                          int(fields[5], 16) if first else None))
        else:
            raise ValueError(f"unparsed output line: {text!r}")
    return lines


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulation(template, work):
    """Simulator command for the bench, without its plusargs"""
    rtl = ROOT / "rtl"
    sources = [rtl / "demod_pkg.sv", rtl / "constellation_pkg.sv", rtl / "booth_mult.sv",
               rtl / "sincos_table.sv", rtl / "carrier_loop.sv",
               Path(__file__).resolve().parent / "tb_carrier_loop.sv"]
    files = work / "files.f"
    files.write_text("".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top="tb_carrier_loop", seed=1))


def compare(expected, actual):
    """Index of the first difference, or None."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return index
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


def mean_abs(values):
    return sum(abs(v) for v in values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "cl" / "carrier_loop"))
    parser.add_argument("--inject", action="store_true", help="change one expected symbol to check the test")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0

    # Check that the generated table is current
    generator = subprocess.run([sys.executable, str(ROOT / "model" / "gen_sincos_table.py"), "--check"],
                               capture_output=True, text=True)
    if generator.returncode == 0:
        print("PASS sincos_table: generated table is current")
        passed += 1
    else:
        print(f"FAIL sincos_table: {generator.stdout.strip()}")
        failed += 1

    simulator = simulation(args.simulator, work)
    for run in RUNS:
        tokens, sent = make_tokens(run)
        expected, symbols, errors, segments = expected_lines(tokens)
        if args.inject:
            index = len(expected) // 2
            first, last, i, q, tag = expected[index]
            expected[index] = (first, last, i ^ 1, q, tag)
        print(f"{run.name}: {len(tokens)} tokens, {len(expected)} expected outputs")

        # Report lock and output quality of each frame
        for number, (start, end) in enumerate(segments):
            head = mean_abs(errors[start:start + START_WINDOW])
            tail = mean_abs(errors[max(start, end - LOCK_WINDOW):end])
            window = range(max(start, end - LOCK_WINDOW), end)
            power = sum(abs(symbols[k] - sent[k]) ** 2 for k in window) / len(window)
            evm = 10 * math.log10(max(power, 1e-12))
            print(f"  frame {number}: mean phase error start {head:5.2f} deg, end {tail:5.2f} deg, "
                  f"output EVM {evm:6.1f} dB")

        for gap_seed in (0, 1, 2):
            name = f"{run.name}_gaps{gap_seed}" if gap_seed else f"{run.name}_full_rate"
            stimulus = work / f"{name}.in"
            result = work / f"{name}.out"
            write_tokens(tokens, stimulus, run.seed * 100 + gap_seed if gap_seed else 0)
            try:
                result.unlink(missing_ok=True)
                completed = subprocess.run(simulator + [f"+in={stimulus}", f"+out={result}"],
                                           capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
            except subprocess.TimeoutExpired:
                print(f"FAIL {name}: simulation ran past {SIMULATION_TIMEOUT} s")
                failed += 1
                continue
            print("\n".join("  " + line for line in completed.stdout.splitlines() if line.startswith("tb:")))
            if completed.returncode != 0:
                print(completed.stdout + completed.stderr)
                print(f"FAIL {name}: simulator exit code {completed.returncode}")
                failed += 1
                continue
            actual = parse_output(result)
            difference = compare(expected, actual)
            if difference is None:
                print(f"PASS {name}: {len(actual)} outputs equal to the model")
                passed += 1
            else:
                want = expected[difference] if difference < len(expected) else "nothing"
                got = actual[difference] if difference < len(actual) else "nothing"
                print(f"FAIL {name}: output {difference} is {got}, model gives {want} "
                      f"({len(actual)} outputs, model {len(expected)})")
                failed += 1

        # The loop must have pulled the error down by the end of the last frame
        start, end = segments[-1]
        tail = mean_abs(errors[max(start, end - LOCK_WINDOW):end])
        window = range(max(start, end - LOCK_WINDOW), end)
        evm = 10 * math.log10(max(sum(abs(symbols[k] - sent[k]) ** 2 for k in window) / len(window), 1e-12))
        if tail <= LOCK_LIMIT_DEG and evm <= EVM_LIMIT_DB:
            print(f"PASS {run.name}_lock: end error {tail:.2f} deg, EVM {evm:.1f} dB")
            passed += 1
        else:
            print(f"FAIL {run.name}_lock: end error {tail:.2f} deg (limit {LOCK_LIMIT_DEG}), "
                  f"EVM {evm:.1f} dB (limit {EVM_LIMIT_DB})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
