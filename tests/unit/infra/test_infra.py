#!/usr/bin/env python3
"""Infrastructure units: FIFOs, flush handshakes, framer and control registers."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.output_framer import Flush, OutputFramer, frame_length  # noqa: E402
from model.stream import Abort, FrameTag, Sym  # noqa: E402

HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
CLOCK_GATE_MODEL = ROOT / "tb" / "models" / "sg13g2_slgcp_1.sv"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

BENCHES = {
    "tb_in_fifo": ["sync_bit.sv", "flush_handshake.sv", "in_fifo.sv"],
    "tb_out_fifo": ["demod_pkg.sv", "sync_bit.sv", "flush_handshake.sv", "sram_2p_512x32.sv",
                    "stream_framer.sv", "out_fifo.sv"],
    "tb_csr": ["demod_pkg.sv", "sync_bit.sv", "reset_sync.sv", "gray_counter_sync.sv", "csr.sv"],
    "tb_flush": ["sync_bit.sv", "flush_handshake.sv"],
    "tb_quiesce": None,
}

OUT_FIFO_SCENARIOS = ["frames", "abort", "core_reset", "full", "fec_reset"]
MODEL_SCENARIOS = {"frames", "abort"}


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")


def simulator_template(text):
    if any(field not in text for field in ("{files}", "{top}", "{seed}")):
        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}}, {{top}} or {{seed}}")
    return text


def simulation(template, work, bench, seed):
    """Simulator command for a bench, without its plusargs, or None where a source is missing"""
    if BENCHES[bench] is None:
        # Take the whole block, packages first, with the clock gate model
        packages = [RTL / "demod_pkg.sv"] + sorted(set(RTL.glob("*_pkg.sv")) - {RTL / "demod_pkg.sv"})
        units = sorted(set(RTL.glob("*.sv")) - set(packages))
        sources = packages + units
        sources += [SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                    SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                    SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                    CLOCK_GATE_MODEL]
    else:
        sources = [RTL / name for name in BENCHES[bench]]
        if "sram_2p_512x32.sv" in BENCHES[bench]:
            sources += [SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                        SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources.append(HERE / f"{bench}.sv")
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print(f"missing: {' '.join(missing)}")
        return None
    files = work / f"{bench}.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{source}\n" for source in sources))
    return shlex.split(template.format(files=files, top=bench, seed=seed))


def run_bench(simulator, arguments, tally, label, timeout=1800):
    """Runs a bench, echoes its CHECK lines into the tally, and fails on a missing summary."""
    try:
        result = subprocess.run(simulator + arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        tally.record(f"{label}/run", False, "time-out")
        return False
    summary = None
    for line in result.stdout.splitlines():
        match = re.match(r"CHECK (\S+) (PASS|FAIL)", line)
        if match:
            tally.record(f"{label}/{match.group(1)}", match.group(2) == "PASS")
        elif re.match(r"\d+ passed, \d+ failed", line):
            summary = line
        elif not line.startswith("- "):
            print(f"  {line}")
    if summary is None or result.returncode != 0:
        tally.record(f"{label}/run", False, f"exit {result.returncode}, no summary line")
        return False
    return True


def read_tokens(path):
    tokens = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "S":
            i, q, first, last, modcod, pilots, short = (int(value) for value in fields[1:])
            tag = FrameTag(modcod=modcod, short_frame=bool(short), pilots=bool(pilots))
            tokens.append(Sym(i=i, q=q, kind=1, first=bool(first), last=bool(last), tag=tag))
        elif fields[0] == "A":
            tokens.append(Abort())
        elif fields[0] == "F":
            tokens.append(Flush())
        elif fields[0] == "R":
            tokens.append("R")
        else:
            raise ValueError(f"unparsed token line: {line}")
    return tokens


def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields == ["R"]:
            words.append("R")
        elif len(fields) == 3:
            words.append(tuple(int(value) for value in fields))
        else:
            raise ValueError(f"unparsed word line: {line}")
    return words


def input_frames(tokens):
    """Frames as sent by the core: (tag, list of tdata values)."""
    frames = []
    current = None
    for token in tokens:
        if isinstance(token, Sym) and token.first:
            current = (token.tag, [((token.q & 0xFF) << 8) | (token.i & 0xFF)])
            frames.append(current)
        elif isinstance(token, Sym) and current is not None:
            current[1].append(((token.q & 0xFF) << 8) | (token.i & 0xFF))
        else:
            current = None
    return frames


def check_structure(tokens, words):
    """Frame-complete rule: returns a list of faults."""
    faults = []
    frames = input_frames(tokens)
    next_input = 0
    index = 0
    while index < len(words):
        if words[index] == "R":
            index += 1
            continue
        tdata, tuser, tlast = words[index]
        if not tuser & 1:
            faults.append(f"word {index} outside a frame")
            index += 1
            continue
        start = index
        body = []
        truncated = False
        while index < len(words):
            if words[index] == "R":
                truncated = True
                break
            body.append(words[index])
            index += 1
            if body[-1][2]:
                break
        modcod = (tuser >> 1) & 31
        short = bool(tuser >> 7 & 1)
        length = frame_length(modcod, short)
        if not truncated and len(body) != length:
            faults.append(f"frame at word {start} has {len(body)} words, not {length}")
        if any(word[2] for word in body[:-1]):
            faults.append(f"frame at word {start} has tlast inside")
        if any((word[1] >> 1) & 127 != (tuser >> 1) & 127 or (position and word[1] & 1)
               for position, word in enumerate(body)):
            faults.append(f"frame at word {start} changes its sideband")
        errors = [bool(word[1] >> 8 & 1) for word in body]
        prefix = errors.index(True) if True in errors else len(body)
        if not all(errors[prefix:]) or any(word[0] for word in body[prefix:]):
            faults.append(f"frame at word {start} mixes data into its erasures")
        data = [word[0] for word in body[:prefix]]
        while next_input < len(frames):
            tag, sent = frames[next_input]
            next_input += 1
            if tag.modcod == modcod and tag.short_frame == short and sent[:len(data)] == data:
                break
        else:
            faults.append(f"frame at word {start} matches no frame sent")
    return faults


def check_model(tokens, words):
    framer = OutputFramer()
    expected = []
    for token in tokens:
        if token != "R":
            expected.extend((word.tdata, word.tuser, int(word.tlast)) for word in framer.push(token))
    got = [word for word in words if word != "R"]
    if got == expected:
        return []
    for position, (left, right) in enumerate(zip(got, expected)):
        if left != right:
            return [f"word {position}: rtl {left}, model {right}"]
    return [f"rtl sent {len(got)} words, model {len(expected)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "infra" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="benches to run")
    parser.add_argument("--inject", action="store_true", help="corrupt one output word to check the checks")
    parser.add_argument("--simulator", required=True, type=simulator_template,
                        help="simulator command with {files}, {top} and {seed}")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally()

    for bench in BENCHES:
        if args.only and bench not in args.only:
            continue
        simulator = simulation(args.simulator, work, bench, args.seed)
        if simulator is None:
            tally.record(f"{bench}/sources", False)
            continue
        if bench != "tb_out_fifo":
            print(f"running {bench}", flush=True)
            run_bench(simulator, [], tally, bench)
            continue
        for scenario in OUT_FIFO_SCENARIOS:
            print(f"running out_fifo scenario {scenario}", flush=True)
            prefix = work / f"out_fifo_{scenario}"
            if not run_bench(simulator, [f"+scenario={scenario}", f"+prefix={prefix}"], tally,
                             f"out_fifo_{scenario}"):
                continue
            tokens = read_tokens(Path(f"{prefix}.tokens"))
            words = read_words(Path(f"{prefix}.words"))
            if args.inject and words:
                middle = len(words) // 2
                if words[middle] != "R":
                    words[middle] = (words[middle][0] ^ 1, words[middle][1], words[middle][2])
            faults = check_structure(tokens, words)
            tally.record(f"out_fifo_{scenario}/frame_complete", not faults, "; ".join(faults[:3]))
            if scenario in MODEL_SCENARIOS:
                faults = check_model(tokens, words)
                tally.record(f"out_fifo_{scenario}/model", not faults, "; ".join(faults[:3]))

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 and tally.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
