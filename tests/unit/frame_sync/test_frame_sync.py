#!/usr/bin/env python3
"""Frame synchronizer: RTL against the model."""

import argparse
import cmath
import math
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import frames as framegen  # noqa: E402
from model import plheader  # noqa: E402
from model.frame_sync import FrameSync, InWord, Quiesce, Release, Restart  # noqa: E402
from model.stream import Abort, Sym  # noqa: E402

HERE = Path(__file__).resolve().parent
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
RTL = ["demod_pkg.sv", "pl_scrambler.sv", "plsc_decoder.sv", "sram_2p_256x32.sv", "frame_sync.sv"]

# Frames sent: MODCOD changes on every frame, mostly short frames, two dummy frames
PLAN = [
    (4, True, False), (13, True, True), (0, False, False), (20, True, False), (26, True, True),
    (9, True, True), (15, True, False), (22, False, True), (28, True, False), (2, True, True),
    (0, False, False), (17, True, True), (24, True, False), (6, True, False), (19, True, True),
    (11, True, False), (0, False, False),
]


def channel(symbols, seed, snr_db, frequency, phase):
    """Carrier phase and frequency offset, noise, 10-bit samples with 1.0 = 256."""
    rng = random.Random(seed)
    sigma = math.sqrt(10 ** (-snr_db / 10) / 2)
    samples = []
    for n, symbol in enumerate(symbols):
        rotated = symbol * cmath.exp(1j * (phase + 2 * math.pi * frequency * n))
        noisy = rotated + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        i = max(-512, min(511, round(noisy.real * 256)))
        q = max(-512, min(511, round(noisy.imag * 256)))
        samples.append((i, q))
    return samples


def reserved_frame(rng, modcod, length):
    """A header with a reserved MODCOD followed by random QPSK symbols."""
    frame = framegen.Frame(modcod, True, False, False)
    frame.symbols = plheader.header_symbols(modcod, True, False)
    for _ in range(length):
        frame.symbols.append(complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2.0))
    return frame


def scenario(seed, full_rate, snr_db, threshold):
    """Commands for the bench and the frames sent, with their start indices."""
    rng = random.Random(seed)
    frames = framegen.build_stream(PLAN, seed)
    frames.insert(7, reserved_frame(rng, 30, 3000))
    lead = 400
    symbols = [0j] * lead + framegen.concatenate(frames) + [0j] * 300
    samples = channel(symbols, seed + 1, snr_db=snr_db, frequency=0.0004, phase=0.7)
    starts = [lead + start for start in framegen.frame_starts(frames)]

    # Place the events inside the payload of chosen frames
    gap_at = starts[4] + 1500
    restart_at = starts[9] + 1000
    quiesce_at = starts[13] + 2000

    # Follow the gap word with a restart, so that two markers come in consecutive cycles
    gap_restart_at = gap_at + 1

    # Abort with nothing in flight: in the lead and in the dropped payload of a dummy frame
    idle_quiesce_at = lead // 4
    idle_restart_at = starts[2] + 1000

    # Raise quiesce and restart in one cycle, then restart again while quiesce is held
    double_at = starts[16] + 1000
    double_levels = [(1, 1, 1), (1, 0, 4), (1, 1, 1), (1, 0, 30), (0, 0, 1)]
    settings_at = {starts[3] + 500: (5, 1, 3, 8, threshold, plheader.x_state(7), plheader.x_state_q(7)),
                   starts[14] + 700: (7, 0, 5, 10, threshold + 4, plheader.X_RESET, plheader.x_state_q(0))}

    commands = [("S", 6, 0, 4, 9, threshold, plheader.X_RESET, plheader.x_state_q(0))]
    for index, (i, q) in enumerate(samples):
        if index in settings_at:
            commands.append(("S",) + settings_at[index])
        if index in (restart_at, idle_restart_at, gap_restart_at):
            commands.append(("R",))
        if index in (quiesce_at, idle_quiesce_at):
            commands.append(("Q", 20))
        if index == double_at:
            commands.extend(("L",) + levels for levels in double_levels)
        idle = 0 if full_rate else rng.randint(0, 2)
        commands.append(("W", idle, i, q, int(index == gap_at)))
    events = {"gap": gap_at, "restart": restart_at, "quiesce": quiesce_at, "idle restart": idle_restart_at,
              "restart after gap": gap_restart_at, "quiesce and restart": double_at}
    return commands, frames, starts, events


# Frames for the clears before a header: short frames of 36 to 45 slots
CLEAR_PLAN = [
    (18, True, False), (24, True, True), (19, True, False), (25, True, True), (20, True, False),
    (26, True, False), (21, True, True), (27, True, False), (22, True, False), (28, True, True),
    (23, True, False), (18, True, True),
]

# Frame number: (event, d), with the frame's header symbol 0 placed d words after the clear. A
# restart takes the place of one input word, which is dropped as a flush of the input FIFO would
# drop it. A gap word is kept as the first word of the new search.
CLEARS = {2: ("restart", 0), 4: ("restart", 1), 6: ("restart", 2), 8: ("gap", 0), 10: ("gap", -1)}

# Whether the frame is found. Only a header whose 90 symbols were all taken after the clear can be
# found. A restart with d = 0 drops symbol 0, and a gap word at symbol 1 leaves symbol 0 before the
# clear, so these two frames must not come out at all. After a restart with d = 1 or 2 header
# symbol 0 is the first or second word of the new search, and the gap word at symbol 0 is the first,
# so these frames must be found at their true start.
CLEAR_FOUND = {2: False, 4: True, 6: True, 8: True, 10: False}


def clear_scenario(seed, snr_db, threshold):
    """Commands for clears just before a header, the frames and their expected start words."""
    rng = random.Random(seed)
    frames = framegen.build_stream(CLEAR_PLAN, seed)
    lead = 400
    symbols = [0j] * lead + framegen.concatenate(frames) + [0j] * 300
    samples = channel(symbols, seed + 1, snr_db=snr_db, frequency=0.0004, phase=0.7)
    starts = [lead + start for start in framegen.frame_starts(frames)]

    # Drop the word in place of each restart and number the words taken
    restarts = {starts[number] - d for number, (event, d) in CLEARS.items() if event == "restart"}
    gaps = {starts[number] - d for number, (event, d) in CLEARS.items() if event == "gap"}

    commands = [("S", 6, 0, 4, 9, threshold, plheader.X_RESET, plheader.x_state_q(0))]
    word = 0
    words = {}
    for index, (i, q) in enumerate(samples):
        if index == lead // 4:
            commands.append(("Q", 20))
        if index in restarts:
            commands.append(("R",))
            continue
        words[index] = word
        word += 1
        commands.append(("W", rng.randint(0, 2), i, q, int(index in gaps)))

    # List the frames that must come out, by the word of header symbol 0
    expected = []
    for number, (frame, start) in enumerate(zip(frames, starts)):
        if CLEAR_FOUND.get(number, True):
            expected.append((words[start] & 0xFFFF, frame.modcod))
    return commands, frames, starts, expected


def check_clears(frames, starts, expected, emitted):
    """Frames the model emitted against the frames expected around the clears."""
    print("frames sent against frames emitted:")
    wanted = {start: modcod for start, modcod in expected}
    got = {start: tag.modcod for start, tag in emitted}
    for number, frame in enumerate(frames):
        event = CLEARS.get(number)
        note = f"{event[0]} with d = {event[1]}" if event else ""
        should = "found" if CLEAR_FOUND.get(number, True) else "not found"
        print(f"  frame {number:2d} at {starts[number]:6d}: MODCOD {frame.modcod:2d}, {should:9s} {note}")
    misses = 0
    for start in sorted(set(wanted) | set(got)):
        if wanted.get(start) != got.get(start):
            misses += 1
            print(f"  word {start}: expected MODCOD {wanted.get(start)}, emitted {got.get(start)}")
    return misses


def abort_events(commands):
    """Markers the abort rule asks for, counted from the stimulus alone."""
    count = 0
    quiesce = restart = 0
    for command in commands:
        if command[0] == "W":
            count += command[4]
        elif command[0] == "R":
            count += not quiesce
        elif command[0] == "Q":
            count += 1
        elif command[0] == "L":
            new_quiesce, new_restart = command[1], command[2]
            rising_quiesce = new_quiesce and not quiesce
            rising_restart = new_restart and not restart
            count += bool(rising_quiesce or (rising_restart and not new_quiesce))
            quiesce, restart = new_quiesce, new_restart
    return count


def run_model(commands):
    model = FrameSync()
    lines = []
    quiesce = restart = 0
    for command in commands:
        if command[0] == "W":
            tokens = model.step(InWord(command[2], command[3], bool(command[4])))
        elif command[0] == "R":
            tokens = model.step(Restart())
        elif command[0] == "Q":
            tokens = model.step(Quiesce()) + model.step(Release())
        elif command[0] == "L":
            tokens = []
            new_quiesce, new_restart = command[1], command[2]
            if quiesce and not new_quiesce:
                tokens += model.step(Release())
            if new_quiesce and not quiesce:
                tokens += model.step(Quiesce())
            if new_restart and not restart:
                tokens += model.step(Restart())
            quiesce, restart = new_quiesce, new_restart
        else:
            mu, freeze, kp, ki, threshold, x0, x1 = command[1:]
            model.settings(eq_mu=mu, eq_freeze=bool(freeze), loop_kp=kp, loop_ki=ki,
                           sync_threshold=threshold, scramble_x0=x0, scramble_x1=x1)
            tokens = []
        for token in tokens:
            lines.append(format_token(token))
    lines.append(f"E {model.frames_decoded} {model.frames_aborted} {model.symbols_in}")
    return lines, model.emitted


def pack_tag(tag):
    value = tag.modcod
    value = (value << 1) | int(tag.short_frame)
    value = (value << 1) | int(tag.pilots)
    value = (value << 1) | int(tag.dummy)
    value = (value << 4) | tag.eq_mu
    value = (value << 1) | int(tag.eq_freeze)
    value = (value << 4) | tag.loop_kp
    value = (value << 4) | tag.loop_ki
    return value


def format_token(token):
    if isinstance(token, Abort):
        return "A"
    assert isinstance(token, Sym)
    return (f"S {token.i} {token.q} {token.kind} {int(token.first)} {int(token.last)} {token.scr} "
            f"{token.hbit} {pack_tag(token.tag):06x}")


def write_stimulus(path, commands):
    with open(path, "w") as handle:
        for command in commands:
            if command[0] == "S":
                mu, freeze, kp, ki, threshold, x0, x1 = command[1:]
                handle.write(f"S {mu} {freeze} {kp} {ki} {threshold} {x0:x} {x1:x}\n")
            else:
                handle.write(" ".join(str(field) for field in command) + "\n")


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulation(template, work, seed):
    """Simulator command for the bench, without its plusargs"""
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sources = [ROOT / "rtl" / name for name in RTL] + [sram / name for name in SRAM_MODELS]
    sources.append(HERE / "tb_frame_sync.sv")
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print(f"missing: {' '.join(missing)}")
        return None
    files = work / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top="tb_frame_sync", seed=seed))


def frames_found(lines):
    """(tag, ended) per frame in an output stream, and the markers sent with no frame open.

    ended is 'last', 'abort' or 'open'.
    """
    found = []
    idle_markers = 0
    for line in lines:
        fields = line.split()
        if fields[0] == "S" and fields[4] == "1":
            found.append([int(fields[8], 16) >> 13, "open"])
        elif fields[0] == "S" and fields[5] == "1" and found:
            found[-1][1] = "last"
        elif fields[0] == "A":
            if found and found[-1][1] == "open":
                found[-1][1] = "abort"
            else:
                idle_markers += 1
    return found, idle_markers


def describe(code):
    modcod, short_frame, pilots, dummy = code >> 3, (code >> 2) & 1, (code >> 1) & 1, code & 1
    if dummy:
        return "dummy"
    return f"{modcod:2d}{'s' if short_frame else 'n'}{'p' if pilots else '-'}"


def report_frames(frames, starts, events, found, emitted_starts):
    """Frames sent against frames emitted, placed by the model's 16-bit start index."""
    print("frames sent against frames found (RTL):")
    placed = dict(zip(emitted_starts, found))
    wrong = 0
    for number, (frame, start) in enumerate(zip(frames, starts)):
        code = (frame.modcod << 3) | (int(frame.short_frame) << 2) | (int(frame.pilots) << 1) | int(frame.dummy)
        notes = [name for name, index in events.items() if start <= index < start + frame.length]
        if start & 0xFFFF in placed:
            found_code, ended = placed.pop(start & 0xFFFF)
            result = f"found, {ended}" if found_code == code else f"read as {describe(found_code)}, {ended}"
            wrong += found_code != code
        else:
            result = "not found"
        print(f"  frame {number:2d} at {start:6d}: {describe(code):6s} {result:18s} {' '.join(notes)}")
    for start, (found_code, ended) in sorted(placed.items()):
        print(f"  false frame at {start:6d}: {describe(found_code):6s} {ended}")
    return wrong + len(placed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "fs" / "unit"))
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--inject", action="store_true", help="change one model symbol to check the test")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    simulator = simulation(args.simulator, work, args.seed)
    if simulator is None:
        print("FAIL: a source of the bench is missing")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    cases = (("gaps of 2 to 4 cycles", False, 10.0, 96), ("full rate", True, 10.0, 96),
             ("low SNR and low threshold", False, 1.0, 60), ("clear before a header", False, 10.0, 96))
    for number, (name, full_rate, snr_db, threshold) in enumerate(cases):
        print(f"case {name}: writing the stimulus")
        clear_case = name == "clear before a header"
        if clear_case:
            commands, frames, starts, wanted_frames = clear_scenario(args.seed + number, snr_db, threshold)
        else:
            commands, frames, starts, events = scenario(args.seed + number, full_rate, snr_db, threshold)
        stimulus = work / f"stimulus_{number}.txt"
        write_stimulus(stimulus, commands)

        print(f"case {name}: running the model")
        expected, emitted = run_model(commands)
        emitted_starts = [start for start, _ in emitted]
        if args.inject:
            fields = expected[len(expected) // 2].split()
            fields[1] = str(int(fields[1]) ^ 1) if fields[0] == "S" else fields[1]
            expected[len(expected) // 2] = " ".join(fields) if fields[0] == "S" else "S 0 0 0 0 0 0 0 000000"

        print(f"case {name}: running the RTL")
        output = work / f"output_{number}.txt"
        output.unlink(missing_ok=True)
        result = subprocess.run(simulator + [f"+stimulus={stimulus}", f"+output={output}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        print("\n".join("  " + line for line in result.stdout.splitlines() if line.strip()))
        bench_error = result.returncode != 0 or "ERROR" in result.stdout
        got = output.read_text().splitlines() if output.exists() else []

        mismatch = None
        for number in range(max(len(got), len(expected))):
            left = got[number] if number < len(got) else "<missing>"
            right = expected[number] if number < len(expected) else "<missing>"
            if left != right:
                mismatch = (number, left, right)
                break

        found, idle_markers = frames_found(got)
        clear_misses = 0
        if clear_case:
            extra = 0
            clear_misses = check_clears(frames, starts, wanted_frames, emitted)
            if len(found) != len(wanted_frames):
                clear_misses += 1
                print(f"  {len(found)} frames from the RTL, {len(wanted_frames)} expected")
        else:
            extra = report_frames(frames, starts, events, found, emitted_starts)
        symbols = sum(1 for line in got if line.startswith("S"))
        markers = sum(1 for line in got if line == "A")
        wanted_markers = abort_events(commands)
        print(f"case {name}: {markers} abort markers from the RTL ({idle_markers} with no frame open), "
              f"{wanted_markers} abort events sent")
        # The quiesce in the lead comes before any frame, so its marker is the first line
        lead_marker = bool(got) and got[0] == "A"
        if bench_error or mismatch or not got or markers != wanted_markers or not lead_marker or clear_misses:
            failed += 1
            if clear_misses:
                print(f"FAIL {name}: {clear_misses} frames found where none is expected or missing")
            elif mismatch:
                print(f"FAIL {name}: line {mismatch[0]} RTL '{mismatch[1]}' model '{mismatch[2]}'")
            elif markers != wanted_markers:
                print(f"FAIL {name}: {markers} abort markers for {wanted_markers} abort events")
            elif not lead_marker:
                print(f"FAIL {name}: no marker for the quiesce before the first frame")
            else:
                print(f"FAIL {name}: the bench reported an error")
        else:
            passed += 1
            print(f"PASS {name}: {symbols} symbols, {markers} markers and {got[-1]} match the model")
        if extra:
            print(f"note {name}: {extra} frames false or read wrong")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
