#!/usr/bin/env python3
"""Equalizer: RTL against the model on frames through a channel with echoes."""

import argparse
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import channel, constellation, frames  # noqa: E402
from model.equalizer import Equalizer, lag  # noqa: E402
from model.frame_sync import header_bit  # noqa: E402
from model.stream import KIND_DATA, Abort, FrameTag, Sym  # noqa: E402

ECHO_CHANNEL = channel.Channel(taps=(1.0, 0.2 - 0.1j, -0.1j), snr_db=28.0, seed=7)

# MODCOD, short frame, pilots, step, frozen; MODCOD 0 is a dummy frame
PLAN = [
    (4, True, False, 6, False),
    (13, True, False, 6, False),
    (0, False, False, 6, False),
    (20, True, True, 6, False),
    (26, True, False, 7, False),
    (26, True, False, 6, True),
    (28, True, False, 5, False),
]
# Frames cut by an abort, after a random count of symbols or after the count given
ABORTS = {4: None, 5: 3}
CONVERGE_WINDOW = 200
SHORT_PLAN = [PLAN[0], PLAN[1], PLAN[6]]

SOURCES = ["rtl/demod_pkg.sv", "rtl/constellation_pkg.sv", "rtl/booth_mult.sv", "rtl/clock_gate.sv",
           "tb/models/sg13g2_slgcp_1.sv", "rtl/equalizer_tap.sv", "rtl/equalizer.sv"]


def pack_tag(tag):
    fields = [(tag.modcod, 5), (tag.short_frame, 1), (tag.pilots, 1), (tag.dummy, 1), (tag.eq_mu, 4),
              (tag.eq_freeze, 1), (tag.loop_kp, 4), (tag.loop_ki, 4)]
    word = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def build_tokens(plan, aborts, seed):
    """Tokens with random gaps: frames through the channel, one cut short by an abort."""
    rng = random.Random(seed)
    stream = frames.build_stream([(modcod, short, pilots) for modcod, short, pilots, _, _ in plan], seed)
    samples = channel.quantize(channel.apply(ECHO_CHANNEL, frames.concatenate(stream)))
    tokens = []
    position = 0
    for index, (frame, row) in enumerate(zip(stream, plan)):
        _, _, _, mu, frozen = row
        tag = FrameTag(frame.modcod, frame.short_frame, frame.pilots, frame.dummy, eq_mu=mu, eq_freeze=frozen,
                       loop_kp=4, loop_ki=9)
        # A dummy frame leaves the frame synchronizer as its header alone
        length = 90 if frame.dummy else frame.length
        cut = length
        if index in aborts:
            cut = aborts[index] if aborts[index] is not None else rng.randrange(200, length - 200)
        for k in range(cut):
            i, q = samples[position + k]
            hbit = header_bit(k, frame.modcod, frame.short_frame, frame.pilots) if k < 90 else 0
            symbol = Sym(i, q, frame.kinds[k], first=k == 0, last=k == length - 1, scr=frame.rotations[k],
                         hbit=hbit, tag=tag)
            tokens.append((rng.randint(1, 3), symbol))
        if cut < length:
            tokens.append((rng.randint(0, 3), Abort()))
        position += frame.length
    # End with an abort so that the unit must go idle
    tokens.append((2, Abort()))
    return tokens


def write_tokens(path, tokens):
    with open(path, "w") as handle:
        for gap, token in tokens:
            if isinstance(token, Abort):
                handle.write(f"1 {gap} 0 0 0 0 0 0 0 0\n")
            else:
                handle.write(f"0 {gap} {token.i} {token.q} {token.kind} {int(token.first)} {int(token.last)} "
                             f"{token.scr} {token.hbit} {pack_tag(token.tag):06x}\n")


def expected_lines(tokens, taps):
    unit = Equalizer(taps)
    lines = []
    symbols = []
    for _, token in tokens:
        for out in unit.step(token):
            if isinstance(out, Abort):
                lines.append("A")
                symbols.append(out)
            else:
                lines.append(f"S {out.i} {out.q} {out.kind} {int(out.first)} {int(out.last)} {out.scr} "
                             f"{out.hbit} {pack_tag(out.tag):06x}")
                symbols.append(out)
    return lines, symbols


def dispersion(symbols):
    """Mean squared distance of |y| from the nearest ring of its frame, in units of radius 1."""
    total = 0.0
    for symbol in symbols:
        value = abs(complex(symbol.i, symbol.q)) / 64.0
        radii = constellation.ring_radii(symbol.tag.modcod) if symbol.kind == KIND_DATA else (1.0,)
        total += min((value - radius) ** 2 for radius in radii)
    return total / max(1, len(symbols))


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulate(template, work, taps, source_root, plusargs, seed):
    sources = [source_root / source for source in SOURCES]
    sources.append(Path(__file__).resolve().parent / "tb_equalizer.sv")
    files = work / "files.f"
    files.write_text(f"-GTAPS={taps}\n" + "".join(f"{source.resolve()}\n" for source in sources))
    command = shlex.split(template.format(files=files, top="tb_equalizer", seed=seed)) + plusargs
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def run_case(name, taps, plan, aborts, seed, work, inject, source_root, simulator):
    print(f"{name}: TAPS {taps}, lag {lag(taps)} symbols, {len(plan)} frames, aborts in frames {sorted(aborts)}")
    work.mkdir(parents=True, exist_ok=True)
    tokens = build_tokens(plan, aborts, seed)
    token_path = work / "tokens.txt"
    write_tokens(token_path, tokens)
    print(f"{name}: wrote {len(tokens)} tokens, running the model")
    expected, symbols = expected_lines(tokens, taps)
    if inject:
        expected[len(expected) // 2] += " x"

    print(f"{name}: running the RTL")
    output_path = work / "outputs.txt"
    output_path.unlink(missing_ok=True)
    simulate(simulator, work, taps, source_root, [f"+tokens={token_path}", f"+outputs={output_path}"], seed)
    got = output_path.read_text().splitlines()

    failures = []
    if not got or not got[-1].startswith("IDLE"):
        failures.append("no idle report at the end")
    else:
        if got.pop() != "IDLE 1":
            failures.append("not idle after the final abort")
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            failures.append(f"output {index}: model '{want}', RTL '{have}'")
            break
    if len(expected) != len(got):
        failures.append(f"{len(got)} outputs from the RTL, {len(expected)} from the model")

    # Compare the first symbols with the last ones before the abort
    settled = symbols[:next(index for index, item in enumerate(symbols) if isinstance(item, Abort))]
    start = dispersion(settled[:CONVERGE_WINDOW])
    end = dispersion(settled[-CONVERGE_WINDOW:])
    print(f"{name}: ring error power {start:.5f} over the first {CONVERGE_WINDOW} symbols, "
          f"{end:.5f} over the last {CONVERGE_WINDOW} before the abort")
    if len(settled) < 4 * CONVERGE_WINDOW or not end < 0.5 * start:
        failures.append("error power did not fall by half")

    if failures:
        for failure in failures:
            print(f"{name}: FAIL {failure}")
        return False
    print(f"{name}: {len(expected)} outputs identical")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "eq" / "equalizer"))
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--inject", action="store_true", help="alter one model output to check the test")
    parser.add_argument("--source-root", default=str(ROOT), help="folder holding rtl/ and tb/")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)

    cases = [("taps8", 8, PLAN, ABORTS)]
    cases += [(f"taps{taps}", taps, SHORT_PLAN, {1: None}) for taps in (4, 5, 6, 7, 9, 10)]
    passed = failed = 0
    for name, taps, plan, aborts in cases:
        if run_case(name, taps, plan, aborts, args.seed, work / name, args.inject, Path(args.source_root),
                    args.simulator):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
