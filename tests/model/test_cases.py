"""Committed testbench cases against the generator."""

import argparse
import os
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import gen_cases  # noqa: E402
from model.frame_sync import Restart  # noqa: E402
from model.receiver import OutputWord, Receiver  # noqa: E402

# Cases whose continuous output is recomputed through the whole chain by default
QUICK_CASES = ("scramble_code",)

# Input restarts: (frame, symbols after its start)
RESTART_POINTS = {
    "stop_restart": ((1, 1700), (4, 40), (6, 3000)),
    "modcod_mix": ((2, 1000), (3, 2000), (5, 6000), (6, 100)),
}


def case_path(name, file_name):
    return os.path.join(gen_cases.CASES_DIRECTORY, name, file_name)


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def read_words(path, digits):
    words = []
    for number, line in enumerate(read_lines(path), 1):
        if len(line) != digits or any(c not in "0123456789ABCDEF" for c in line):
            raise AssertionError(f"{path}:{number}: bad word {line!r}")
        words.append(int(line, 16))
    return words


def as_output(words):
    return [OutputWord(word & 0xFFFF, (word >> 16) & 0x1FF, bool(word >> 25)) for word in words]


def check_inputs(name):
    """input.hex, frames.txt and regs.txt equal a fresh generation."""
    case = gen_cases.CASES[name]
    stream = gen_cases.build_stream(case)
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write_hex(os.path.join(scratch, "input.hex"),
                            (gen_cases.channel.input_word(i, q) for i, q in stream.words), 5)
        gen_cases.write_frames(os.path.join(scratch, "frames.txt"), name, stream)
        gen_cases.write_registers(os.path.join(scratch, "regs.txt"), name, case)
        for file_name in ("input.hex", "frames.txt", "regs.txt"):
            fresh = read_lines(os.path.join(scratch, file_name))
            committed = read_lines(case_path(name, file_name))
            assert fresh == committed, f"{name}/{file_name} is stale, regenerate the cases"
    return stream


def check_expected(name, stream):
    """Every expected file has one word per output symbol and the frame plan's sideband."""
    case = gen_cases.CASES[name]
    files = ["expected_cont.hex", "expected_fresh.hex"]
    if any(when >= 0 for when, _, _ in case.writes):
        files.append("expected_late.hex")
    outputs = {}
    for file_name in files:
        words = as_output(read_words(case_path(name, file_name), 7))
        gen_cases.check_stream(name, stream, words, file_name)
        outputs[file_name] = words
    return outputs


def check_chain(name, stream, outputs):
    """The chain reproduces expected_cont bit for bit."""
    case = gen_cases.CASES[name]
    continuous = gen_cases.run_chain(case, stream, 0, late=False)
    committed = outputs["expected_cont.hex"]
    assert len(continuous) == len(committed), (len(continuous), len(committed))
    for line, (new, old) in enumerate(zip(continuous, committed)):
        assert new.word == old.word, f"{name}: expected_cont line {line} is {old.word:07X}, model gives {new.word:07X}"


def check_restart(name, stream, outputs):
    """After an input restart the next whole frame equals its expected_fresh block."""
    fresh = outputs["expected_fresh.hex"]
    fresh_lines = {}
    position = 0
    for number, frame in enumerate(stream.frames):
        if not frame.dummy:
            fresh_lines[number] = position
            position += frame.data_symbols

    for frame_number, offset in RESTART_POINTS[name]:
        cut = stream.starts[frame_number] + offset
        receiver = Receiver()
        before = []
        for i, q in stream.words[:cut]:
            before.extend(receiver.symbol(i, q))
        before.extend(receiver.step(Restart()))
        after = []
        for i, q in stream.words[cut:]:
            after.extend(receiver.symbol(i, q))

        # Frames cut by the restart end with erasures at the restart
        assert not before or before[-1].tlast, f"restart at {cut}: partial frame before the restart"
        following = frame_number + 1
        count = stream.frames[following].data_symbols
        start = fresh_lines[following]
        for line, (got, want) in enumerate(zip(after[:count], fresh[start:start + count])):
            assert got.word == want.word, (f"restart at {cut}: frame {following} symbol {line} is "
                                           f"{got.word:07X}, expected_fresh has {want.word:07X}")
        print(f"     restart at line {cut}: {len(before)} words before, frame {following} equals expected_fresh",
              flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the committed testbench cases.")
    parser.add_argument("--full", action="store_true", help="rerun the chain on every case")
    arguments = parser.parse_args()
    chained = list(gen_cases.CASES) if arguments.full else list(QUICK_CASES)

    passed = failed = 0
    for name in gen_cases.CASES:
        steps = ["inputs", "expected"] + (["chain"] if name in chained else [])
        if name in RESTART_POINTS:
            steps.append("restart")
        stream = outputs = None
        for step in steps:
            try:
                if step == "inputs":
                    stream = check_inputs(name)
                elif step == "expected":
                    outputs = check_expected(name, stream)
                elif step == "chain":
                    check_chain(name, stream, outputs)
                else:
                    check_restart(name, stream, outputs)
            except Exception:
                failed += 1
                print(f"FAIL {name} {step}")
                traceback.print_exc(limit=3)
                break
            passed += 1
            print(f"ok   {name} {step}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
