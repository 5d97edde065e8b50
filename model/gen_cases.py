"""Testbench case writer."""

import argparse
import multiprocessing
import os
import sys
import time
from dataclasses import dataclass, field, replace

from model import channel, frames, plheader
from model.channel import Channel
from model.receiver import (EQ_CONFIG, LOOP_CONFIG, SCRAMBLE_X0, SCRAMBLE_X1, Receiver,
                            error_vector_magnitude, symbol_errors)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(ROOT, "tests", "cases")

DUMMY = (0, False, False)

# Channels
MILD = Channel(taps=(0.05j, 1.0, -0.06 + 0.03j), main_tap=1, gain=0.95, frequency=2e-5,
               phase_deg=30.0, phase_noise_deg=0.05, snr_db=30.0, seed=101)
QUIET = Channel(taps=(1.0, 0.04 - 0.03j), gain=1.0, frequency=1e-5, phase_deg=-20.0,
                snr_db=32.0, seed=102)
LARGE_PHASE = replace(MILD, frequency=1e-5, phase_deg=100.0, seed=103)


@dataclass(frozen=True)
class Case:
    plan: tuple
    channel: Channel
    seed: int
    code: int = 0
    writes: tuple = field(default_factory=tuple)


CASES = {
    "modcod_mix": Case(
        plan=((4, True, True), (13, True, False), DUMMY, (19, True, True), (25, True, False),
              (27, False, True), (22, True, False), (15, True, True), DUMMY, DUMMY),
        channel=MILD, seed=1),
    "normal_frames": Case(
        plan=((6, False, True), (20, False, False), DUMMY, DUMMY),
        channel=MILD, seed=2),
    "stop_restart": Case(
        plan=((24, True, False), (25, True, False), (26, True, False), (27, True, False),
              (28, True, False), (24, True, False), (26, True, False), (28, True, False), DUMMY, DUMMY),
        channel=QUIET, seed=3),
    "workload": Case(
        plan=((18, True, True), (24, True, True), (21, True, True), (26, True, True),
              (23, True, True), (28, True, True), DUMMY, DUMMY),
        channel=MILD, seed=4),
    "settings_switch": Case(
        plan=((13, True, False), (19, True, False), (25, True, False), (16, True, False),
              (21, True, False), DUMMY, DUMMY),
        channel=MILD, seed=5,
        writes=((2, EQ_CONFIG, 0x007), (2, LOOP_CONFIG, 0x0A05))),
    "phase_large": Case(
        plan=((14, True, True), (26, True, False), (20, True, True), (9, True, False), DUMMY, DUMMY),
        channel=LARGE_PHASE, seed=6),
    "scramble_code": Case(
        plan=((17, True, True), (23, True, False), (28, True, True), DUMMY, DUMMY),
        channel=MILD, seed=7, code=1234,
        writes=((-1, SCRAMBLE_X0, plheader.x_state(1234)), (-1, SCRAMBLE_X1, plheader.x_state_q(1234)))),
}


@dataclass
class Stream:
    frames: list
    starts: list
    words: list


def build_stream(case):
    """Frames, their start lines and the quantized input for a case."""
    stream = frames.build_stream(case.plan, case.seed, case.code)
    samples = channel.apply(case.channel, frames.concatenate(stream))
    return Stream(stream, frames.frame_starts(stream), channel.quantize(samples))


def output_lines(stream):
    """First output line of every frame, -1 for dummy frames, and the total."""
    lines = []
    total = 0
    for frame in stream.frames:
        if frame.dummy:
            lines.append(-1)
        else:
            lines.append(total)
            total += frame.data_symbols
    return lines, total


def run_chain(case, stream, first_frame, late, stop_frame=None):
    """Output words of a receiver reset at `first_frame`'s first header symbol.

    Writes with `when = -1` are made before the run. A group with `when = K`
    applies from frame K, or from frame K + 1 when `late` is set. With
    `stop_frame`, the run ends once that frame's output is complete.
    """
    receiver = Receiver()
    schedule = {}
    for when, address, data in case.writes:
        frame = when + 1 if late and when >= 0 else when
        if frame <= first_frame:
            receiver.write(address, data)
        else:
            schedule.setdefault(stream.starts[frame], []).append((address, data))

    wanted = None
    if stop_frame is not None:
        wanted = sum(frame.data_symbols for frame in stream.frames[first_frame:stop_frame + 1])
    output = []
    for index in range(stream.starts[first_frame], len(stream.words)):
        for address, data in schedule.get(index, []):
            receiver.write(address, data)
        i, q = stream.words[index]
        output.extend(receiver.symbol(i, q))
        if wanted is not None and len(output) >= wanted:
            break
    return output


def fresh_frame(arguments):
    """Output of one frame from a fresh receiver (worker for the process pool)."""
    name, number = arguments
    case = CASES[name]
    stream = build_stream(case)
    output = run_chain(case, stream, number, late=False, stop_frame=number)
    count = stream.frames[number].data_symbols
    if len(output) != count:
        raise RuntimeError(f"{name}: fresh run of frame {number} gave {len(output)} of {count} symbols")
    return output


def check_stream(name, stream, output, label):
    """Frame lengths and sideband of an expected stream against the frame plan."""
    position = 0
    for number, frame in enumerate(stream.frames):
        if frame.dummy:
            continue
        words = output[position:position + frame.data_symbols]
        if len(words) != frame.data_symbols:
            raise RuntimeError(f"{name} {label}: frame {number} has {len(words)} of {frame.data_symbols} symbols")
        tuser = (int(frame.short_frame) << 7) | (int(frame.pilots) << 6) | (frame.modcod << 1)
        for index, word in enumerate(words):
            expected_user = tuser | int(index == 0)
            expected_last = index == frame.data_symbols - 1
            if word.tuser != expected_user or word.tlast != expected_last:
                raise RuntimeError(f"{name} {label}: frame {number} symbol {index} sideband "
                                   f"{word.tuser:03X}/{int(word.tlast)}, expected {expected_user:03X}/{int(expected_last)}")
        position += frame.data_symbols
    if position != len(output):
        raise RuntimeError(f"{name} {label}: {len(output) - position} output words beyond the last frame")


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def write_frames(path, name, stream):
    lines, total = output_lines(stream)
    with open(path, "w") as handle:
        handle.write(f"# {name}: generated by model/gen_cases.py, do not edit\n")
        handle.write(f"# symbols {len(stream.words)} outputs {total}\n")
        handle.write("# frame start length modcod short pilots dummy data cont_line fresh_line\n")
        for number, frame in enumerate(stream.frames):
            handle.write(f"{number} {stream.starts[number]} {frame.length} {frame.modcod} "
                         f"{int(frame.short_frame)} {int(frame.pilots)} {int(frame.dummy)} "
                         f"{frame.data_symbols} {lines[number]} {lines[number]}\n")


def write_registers(path, name, case):
    with open(path, "w") as handle:
        handle.write(f"# {name}: generated by model/gen_cases.py, do not edit\n")
        handle.write("# when addr data\n")
        for when, address, data in case.writes:
            handle.write(f"{when} {address:03X} {data:08X}\n")


def write_case(name, pool, inputs_only):
    case = CASES[name]
    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)
    started = time.time()

    # Input, frame list and register writes
    stream = build_stream(case)
    write_hex(os.path.join(directory, "input.hex"),
              (channel.input_word(i, q) for i, q in stream.words), 5)
    write_frames(os.path.join(directory, "frames.txt"), name, stream)
    write_registers(os.path.join(directory, "regs.txt"), name, case)
    print(f"{name}: {len(stream.frames)} frames, {len(stream.words)} input symbols", flush=True)
    if inputs_only:
        return

    # Continuous run from reset
    continuous = run_chain(case, stream, 0, late=False)
    check_stream(name, stream, continuous, "expected_cont")
    write_hex(os.path.join(directory, "expected_cont.hex"), (word.word for word in continuous), 7)
    errors = symbol_errors(stream.frames, continuous)
    evm = error_vector_magnitude(stream.frames, continuous)
    print(f"{name}: expected_cont {len(continuous)} words, decision errors per frame {errors}, "
          f"EVM {evm:.1f} dB", flush=True)

    # Late settings, when a write group sits between frames
    if any(when >= 0 for when, _, _ in case.writes):
        late = run_chain(case, stream, 0, late=True)
        check_stream(name, stream, late, "expected_late")
        differs = sum(a.word != b.word for a, b in zip(continuous, late))
        if differs == 0:
            raise RuntimeError(f"{name}: late settings give the same output, the case tests nothing")
        write_hex(os.path.join(directory, "expected_late.hex"), (word.word for word in late), 7)
        print(f"{name}: expected_late {len(late)} words, {differs} differ from expected_cont", flush=True)

    # One fresh run per data frame
    numbers = [number for number, frame in enumerate(stream.frames) if not frame.dummy]
    fresh = []
    for number, output in zip(numbers, pool.map(fresh_frame, [(name, number) for number in numbers])):
        fresh.extend(output)
    check_stream(name, stream, fresh, "expected_fresh")
    write_hex(os.path.join(directory, "expected_fresh.hex"), (word.word for word in fresh), 7)
    print(f"{name}: expected_fresh {len(fresh)} words ({time.time() - started:.0f} s)", flush=True)


README = """\
Testbench cases
===============

These case folders are generated by ``model/gen_cases.py`` from the reference model, so do not edit
them by hand:

{names}

To regenerate every case, run this from the project root::

    python3 -m model.gen_cases

You can also name the cases to regenerate (for example ``python3 -m model.gen_cases stop_restart``).
The run is seeded, so the files come out the same on every machine. The file format and the cases are
described in the specification, in the reference model section.
"""


def write_readme():
    path = os.path.join(CASES_DIRECTORY, "README.rst")
    with open(path, "w") as handle:
        handle.write(README.format(names="\n".join(f"* ``{name}``" for name in CASES)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes for the fresh runs")
    parser.add_argument("--inputs-only", action="store_true",
                        help="write input.hex, frames.txt and regs.txt only")
    arguments = parser.parse_args(argv)

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    write_readme()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for name in names:
            write_case(name, pool, arguments.inputs_only)
    print(f"cases written: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
