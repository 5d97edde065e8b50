#!/usr/bin/env python3
"""pilot_phase unit test: RTL against the unit model."""

import argparse
import math
import os
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.pilot_phase import BUFFER_SYMBOLS, RECIPROCAL, PilotPhase  # noqa: E402
from model.stream import KIND_DATA, KIND_HEADER, KIND_PILOT, Abort, FrameTag, Sym  # noqa: E402

HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM_MODELS = PDK / "libs.ref" / "sg13g2_sram" / "verilog"

SLOTS = {"qpsk": (360, 90), "8psk": (240, 60), "16apsk": (180, 45), "32apsk": (144, 36)}
MODCOD = {"qpsk": 4, "8psk": 13, "16apsk": 19, "32apsk": 25}


def pack_tag(tag):
    return (tag.modcod << 16 | int(tag.short_frame) << 15 | int(tag.pilots) << 14
            | int(tag.dummy) << 13 | tag.eq_mu << 9 | int(tag.eq_freeze) << 8
            | tag.loop_kp << 4 | tag.loop_ki)


def quantize(value):
    return max(-128, min(127, int(round(value * 64))))


class Channel:
    """Carrier phase ramp with white noise, one position per symbol sent."""

    def __init__(self, seed, phase, frequency, noise):
        self.random = random.Random(seed)
        self.phase = phase
        self.frequency = frequency
        self.noise = noise
        self.position = 0

    def send(self, symbol):
        angle = self.phase + 2 * math.pi * self.frequency * self.position
        self.position += 1
        rotated = symbol * complex(math.cos(angle), math.sin(angle))
        rotated += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        return quantize(rotated.real), quantize(rotated.imag), angle


def scramble(value, rotation):
    return value * (1j ** rotation)


def make_frame(channel, rng, constellation, short, pilots, dummy=False):
    """Return (token, true phase) pairs for one frame as frame_sync emits it."""
    slots = 36 if dummy else SLOTS[constellation][1 if short else 0]
    tag = FrameTag(modcod=0 if dummy else MODCOD[constellation], short_frame=short,
                   pilots=pilots, dummy=dummy, eq_mu=6, loop_kp=4, loop_ki=9)
    tokens = []

    # Header with a random transmitted bit per symbol
    for index in range(90):
        bit = rng.getrandbits(1)
        reference = (1 - 2 * bit) * (complex(1, 1) if index % 2 == 0 else complex(-1, 1)) / math.sqrt(2)
        i, q, angle = channel.send(reference)
        last = dummy and index == 89
        tokens.append((Sym(i, q, KIND_HEADER, first=index == 0, last=last, hbit=bit, tag=tag), angle))
    if dummy:
        channel.position += slots * 90
        return tokens

    # Slots with a pilot block after every 16 but the last
    data_total = slots * 90
    sent = 0
    for slot in range(slots):
        for _ in range(90):
            rotation = rng.randrange(4)
            point = complex(math.cos(rng.uniform(0, 2 * math.pi)), math.sin(rng.uniform(0, 2 * math.pi)))
            i, q, angle = channel.send(scramble(point, rotation))
            sent += 1
            tokens.append((Sym(i, q, KIND_DATA, last=sent == data_total, scr=rotation, tag=tag), angle))
        if pilots and (slot + 1) % 16 == 0 and slot + 1 < slots:
            for _ in range(36):
                rotation = rng.randrange(4)
                i, q, angle = channel.send(scramble(complex(1, 1) / math.sqrt(2), rotation))
                tokens.append((Sym(i, q, KIND_PILOT, scr=rotation, tag=tag), angle))
    return tokens


def build_stream(seed):
    rng = random.Random(seed)
    channel = Channel(seed + 1, phase=1.2, frequency=4e-5, noise=0.08)
    plan = [
        ("qpsk", True, True),
        ("8psk", True, False),
        ("8psk", True, True),
        ("16apsk", True, True),
        ("32apsk", True, True),
        (None, None, None),
        ("32apsk", False, True),
        ("16apsk", False, True),
        ("qpsk", False, True),
        ("32apsk", True, False),
        ("abort", 2000, None),
        ("qpsk", True, True),
        ("16apsk", False, False),
        ("8psk", False, True),
        ("abort", 40, None),
        ("32apsk", True, True),
        # Dummy frames in a row, then frames with and without pilots
        (None, None, None),
        ("32apsk", True, False),
        ("32apsk", True, False),
        ("qpsk", True, True),
        (None, None, None),
        (None, None, None),
        (None, None, None),
        ("8psk", True, False),
        # Dummy frames right after an abort
        ("abort", 1000, None),
        (None, None, None),
        ("16apsk", True, False),
        ("abort", 500, None),
        (None, None, None),
        (None, None, None),
        ("qpsk", True, True),
        (None, None, None),
    ]
    stream = []
    for constellation, short, pilots in plan:
        if constellation is None:
            stream += make_frame(channel, rng, "qpsk", True, False, dummy=True)
        elif constellation == "abort":
            # Cut the next frame after the given number of symbols
            cut = make_frame(channel, rng, "qpsk", True, True)[:short]
            stream += cut
            stream.append((Abort("input"), None))
        else:
            stream += make_frame(channel, rng, constellation, short, pilots)
    return stream


def write_input(stream, path, seed, full_rate):
    rng = random.Random(seed + 2)
    with open(path, "w") as handle:
        for token, _ in stream:
            gap = 2 if full_rate else rng.randint(2, 4)
            if isinstance(token, Abort):
                handle.write(f"{gap} 1 0 0 0 0 0 0 0 0\n")
                continue
            tag = pack_tag(token.tag) if token.first else 0
            handle.write(f"{gap} 0 {token.kind} {int(token.first)} {int(token.last)} {token.scr} "
                         f"{token.hbit} {token.i} {token.q} {tag:x}\n")


def run_model(stream):
    unit = PilotPhase()
    outputs = []
    for token, _ in stream:
        outputs += unit.step(token)
    return outputs, unit


def model_lines(outputs):
    lines = []
    for token in outputs:
        if isinstance(token, Abort):
            lines.append("A")
        else:
            lines.append(f"S {token.i} {token.q} {int(token.first)} {int(token.last)} "
                         f"{token.phase} {pack_tag(token.tag):x}")
    return lines


def compare(expected, actual):
    """Return mismatch messages; before each abort the RTL may emit a prefix of the model."""
    problems = []

    def chunks(lines):
        result, current = [], []
        for line in lines:
            current.append(line)
            if line == "A":
                result.append(current)
                current = []
        result.append(current)
        return result

    expected_chunks = chunks(expected)
    actual_chunks = chunks(actual)
    if len(expected_chunks) != len(actual_chunks):
        return [f"{len(actual_chunks) - 1} abort markers from the RTL, {len(expected_chunks) - 1} from the model"]
    for number, (model_part, rtl_part) in enumerate(zip(expected_chunks, actual_chunks)):
        aborted = number < len(expected_chunks) - 1
        model_body = model_part[:-1] if aborted else model_part
        rtl_body = rtl_part[:-1] if aborted else rtl_part
        if aborted and len(rtl_body) > len(model_body):
            problems.append(f"chunk {number}: RTL emitted {len(rtl_body)} symbols before the abort, model {len(model_body)}")
        if not aborted and len(rtl_body) != len(model_body):
            problems.append(f"chunk {number}: RTL emitted {len(rtl_body)} symbols, model {len(model_body)}")
        for index, (want, got) in enumerate(zip(model_body, rtl_body)):
            if want != got:
                problems.append(f"chunk {number} symbol {index}: model '{want}', RTL '{got}'")
                break
    return problems


def simulator_template(text):
    if "{files}" not in text or "{top}" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
    return text


def simulation(template, work, seed):
    """Simulator command for the RTL bench, without its plusargs"""
    work.mkdir(parents=True, exist_ok=True)
    sources = [
        ROOT / "rtl" / "demod_pkg.sv",
        ROOT / "rtl" / "cordic_atan2.sv",
        ROOT / "rtl" / "phase_estimator.sv",
        ROOT / "rtl" / "pilot_phase.sv",
        ROOT / "rtl" / "clock_gate.sv",
        ROOT / "rtl" / "sram_2p_512x32.sv",
        ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv",
        SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        HERE / "tb_pilot_phase.sv",
    ]
    for source in sources:
        if not source.exists():
            raise RuntimeError(f"missing source {source}")
    files = work / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top="tb_pilot_phase", seed=seed))


def tag_problems(stream, lines):
    """Return mismatches between each output symbol's tag and its input symbol's tag."""
    chunks = [[]]
    for token, _ in stream:
        if isinstance(token, Abort):
            chunks.append([])
        elif token.kind == KIND_DATA:
            chunks[-1].append(f"{pack_tag(token.tag):x}")
    problems = []
    number = 0
    index = 0
    for line in lines:
        if line == "A":
            number += 1
            index = 0
            continue
        tag = line.split()[6]
        if number >= len(chunks) or index >= len(chunks[number]):
            problems.append(f"chunk {number}: more output symbols than data symbols in")
            break
        if tag != chunks[number][index]:
            problems.append(f"chunk {number} symbol {index}: tag {tag}, its frame has {chunks[number][index]}")
            break
        index += 1
    if not problems and number == len(chunks) - 1 and index != len(chunks[number]):
        problems.append(f"last chunk: {index} of {len(chunks[number])} data symbols out")
    return problems


def phase_errors(stream, outputs):
    """Return the correction error in degrees per data symbol, by frame kind."""
    truth = [angle for token, angle in stream
             if isinstance(token, Sym) and token.kind == KIND_DATA]
    truth_tags = [token.tag for token, _ in stream
                  if isinstance(token, Sym) and token.kind == KIND_DATA]
    errors = {True: [], False: []}
    index = 0
    for token in outputs:
        if isinstance(token, Abort):
            break
        angle = token.phase * 2 * math.pi / 4096
        error = (angle - truth[index] + math.pi) % (2 * math.pi) - math.pi
        errors[truth_tags[index].pilots].append(math.degrees(error))
        index += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--work", default=str(ROOT / "build" / "pp" / "unit"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()

    passed = 0
    failed = 0

    def result(name, ok, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)

    # Check the reciprocal table
    table_ok = all(value == (2 ** 25 // distance + 1) // 2 for distance, value in RECIPROCAL.items())
    result("reciprocal table", table_ok)

    print("generating the token stream", flush=True)
    stream = build_stream(arguments.seed)
    work.mkdir(parents=True, exist_ok=True)

    print("running the model", flush=True)
    outputs, unit = run_model(stream)
    expected = model_lines(outputs)
    (work / "model_out.txt").write_text("\n".join(expected) + "\n")
    print(f"model: {len(expected)} output tokens, distances {sorted(unit.distances_seen)}, "
          f"peak segment queue {unit.peak_segments}", flush=True)
    result("every anchor distance of the frame structure seen",
           set(RECIPROCAL) <= unit.distances_seen, str(sorted(set(RECIPROCAL) - unit.distances_seen)))

    problems = tag_problems(stream, expected)
    result("model: every symbol carries its own frame's tag", not problems, "; ".join(problems))

    # Show that the comparison catches a changed phase
    corrupted = list(expected)
    for index, line in enumerate(corrupted):
        if line.startswith("S") and index > 100:
            fields = line.split()
            fields[5] = str((int(fields[5]) + 1) % 4096)
            corrupted[index] = " ".join(fields)
            break
    result("comparison detects a changed phase", bool(compare(expected, corrupted)))

    # Show that the tag check catches a symbol with the previous frame's tag
    retagged = list(expected)
    starts = [index for index, line in enumerate(retagged) if line.startswith("S") and line.split()[3] == "1"]
    fields = retagged[starts[2]].split()
    fields[6] = retagged[starts[1]].split()[6]
    retagged[starts[2]] = " ".join(fields)
    result("tag check detects the previous frame's tag", bool(tag_problems(stream, retagged)))

    try:
        simulator = simulation(arguments.simulator, work, arguments.seed)
    except RuntimeError as error:
        result("RTL sources", False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    # Run the same tokens with random gaps and at the full rate
    for label, full_rate in (("gaps of 2 to 4 cycles", False), ("full rate", True)):
        input_path = work / f"tokens_{'full' if full_rate else 'gaps'}.txt"
        output_path = work / f"rtl_{'full' if full_rate else 'gaps'}.txt"
        write_input(stream, input_path, arguments.seed, full_rate)
        output_path.unlink(missing_ok=True)
        print(f"running the RTL bench, {label}, {len(stream)} tokens", flush=True)
        try:
            run = subprocess.run(simulator + [f"+input={input_path}", f"+output={output_path}"],
                                 cwd=work, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            result(f"{label}: RTL run", False, "timed out")
            continue
        (work / f"run_{'full' if full_rate else 'gaps'}.log").write_text(run.stdout + run.stderr)
        for line in run.stdout.splitlines():
            if line.startswith("tb_pilot_phase"):
                print("  " + line)

        # Judge the run by its exit code, which a $error or a failed assertion sets to 1
        if run.returncode != 0:
            print("\n".join("  " + line for line in (run.stdout + run.stderr).splitlines()[-10:]))
        result(f"{label}: RTL run without errors or assertions", run.returncode == 0, f"exit {run.returncode}")
        if not output_path.exists():
            result(f"{label}: RTL output", False, "no output file")
            continue

        lines = [line for line in output_path.read_text().split("\n") if line]
        summary = {line.split()[0]: line.split()[1:] for line in lines if line.split()[0] in ("IDLE", "PEAK", "ESTIMATOR")}
        actual = [line for line in lines if line.split()[0] in ("S", "A")]
        if len(summary) != 3:
            result(f"{label}: bench summary", False, "IDLE, PEAK or ESTIMATOR line missing")
            continue
        result(f"{label}: idle after the last frame", summary["IDLE"] == ["1"])
        peak = int(summary["PEAK"][0])
        result(f"{label}: buffer peak within capacity", peak < BUFFER_SYMBOLS,
               f"{peak} of {BUFFER_SYMBOLS} symbols, margin {BUFFER_SYMBOLS - peak}")
        gated, cycles = (int(value) for value in summary["ESTIMATOR"])
        print(f"  estimator clock enabled in {gated} of {cycles} cycles ({100 * gated / cycles:.1f}%)")

        problems = tag_problems(stream, actual)
        result(f"{label}: RTL symbols carry their own frame's tag", not problems, "; ".join(problems))

        problems = compare(expected, actual)
        for problem in problems[:10]:
            print("  " + problem)
        result(f"{label}: RTL output equals the model", not problems,
               f"{len(actual)} RTL tokens, {len(expected)} model tokens")

    # Feed pilot blocks cut to one symbol, which must trip the pending segment check
    rng = random.Random(arguments.seed + 3)
    channel = Channel(arguments.seed + 4, phase=0.0, frequency=0.0, noise=0.0)
    malformed = make_frame(channel, rng, "qpsk", True, True)[:90]
    for _ in range(2):
        malformed += [(Sym(10, 10, KIND_DATA, scr=0), 0.0)] * 100
        malformed += [(Sym(45, 45, KIND_PILOT, scr=0), 0.0)]
    malformed_path = work / "tokens_malformed.txt"
    write_input(malformed, malformed_path, arguments.seed, True)
    print("running the RTL bench on malformed pilot blocks", flush=True)
    try:
        run = subprocess.run(simulator + [f"+input={malformed_path}", f"+output={work / 'rtl_malformed.txt'}"],
                             cwd=work, capture_output=True, text=True, timeout=600)
        tripped = "pending_overrun" in run.stdout + run.stderr
        result("malformed pilot blocks trip an assertion", tripped and run.returncode != 0,
               f"exit {run.returncode}")
    except subprocess.TimeoutExpired:
        result("malformed pilot blocks trip an assertion", False, "timed out")

    # Report the correction error against the true carrier phase
    errors = phase_errors(stream, outputs)
    for pilots, values in errors.items():
        if not values:
            continue
        rms = math.sqrt(sum(value * value for value in values) / len(values))
        worst = max(abs(value) for value in values)
        label = "with pilots" if pilots else "without pilots"
        print(f"phase error {label}: rms {rms:.2f} deg, max {worst:.2f} deg over {len(values)} symbols")
    def within_bound(values):
        rms = math.sqrt(sum(value * value for value in values) / max(1, len(values)))
        return bool(values) and rms < 3.0, f"{rms:.2f} deg"

    ok, detail = within_bound(errors[True])
    result("phase error with pilots under 3 deg rms", ok, detail)

    # The held header estimate drifts with the ramp, so the same bound must reject it
    ok, detail = within_bound(errors[False])
    result("phase error bound rejects frames without pilots under the ramp", not ok, detail)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
