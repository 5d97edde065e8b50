#!/usr/bin/env python3
"""Load conditions, clock gate enables and SRAM accesses counted over the workload"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "demod_tb"
DUT = f"{BENCH_TOP}.dut"
COLUMNS = ["unit", "bank", "clock", "scope", "registers", "condition", "copies", "reset", "sram", "port", "valid"]
CLOCKS = ["clk_core", "clk_cfg", "clk_adc", "clk_fec"]
GATE_COLUMNS = ["gate", "domain", "unit", "banks", "flops", "enable"]

# SRAM ports: macro wrapper, its write clock and its read clock
SRAM_PORTS = [
    ("u_frame_sync.header_ram", "clk_core", "clk_core"),
    ("u_pilot_phase.pilot_ram0", "clk_core", "clk_core"),
    ("u_pilot_phase.pilot_ram1", "clk_core", "clk_core"),
    ("u_pilot_phase.pilot_ram2", "clk_core", "clk_core"),
    ("u_pilot_phase.pilot_ram3", "clk_core", "clk_core"),
    ("u_out_fifo.out_ram0", "clk_core", "clk_fec"),
    ("u_out_fifo.out_ram1", "clk_core", "clk_fec"),
]

# Symbols taken from the input FIFO
SYMBOL_EVENT = "u_frame_sync.pop"

TOKEN = re.compile(r"\d*'[sS]?[bodhBODH][0-9a-fA-F_xzXZ?]+|\w+::\w+|\.\w+|\$\w+|[A-Za-z_]\w*|\s+|.")


class CountError(Exception):
    pass


def read_banks(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise CountError(f"{path}: columns {COLUMNS} expected, found {reader.fieldnames}")
        banks = list(reader)
    for line, bank in enumerate(banks, start=2):
        if bank["clock"] not in CLOCKS:
            raise CountError(f"{path}:{line}: unknown clock {bank['clock']}")
        if not bank["copies"].isdigit() or int(bank["copies"]) < 1:
            raise CountError(f"{path}:{line}: copies must be a positive count")
        if int(bank["copies"]) > 1 and "$k" not in bank["condition"]:
            raise CountError(f"{path}:{line}: a bank of several copies names $k in its condition")
        for key in ("reset", "sram", "port"):
            if bank[key] not in ("yes", "no"):
                raise CountError(f"{path}:{line}: {key} must be yes or no")
        if not bank["condition"].strip() or not bank["registers"].strip():
            raise CountError(f"{path}:{line}: empty registers or condition")
        if held(bank) and any(not re.fullmatch(r"[\w.]+", name) for name in bank["registers"].split()):
            raise CountError(f"{path}:{line}: a bank with a valid names its registers in full")
    names = [(bank["unit"], bank["bank"]) for bank in banks]
    if len(set(names)) != len(names):
        raise CountError(f"{path}: a unit names a bank twice")
    return banks


def held(bank):
    """Whether a bank loads in every cycle and is used only with its valid, so that holding it can pay."""
    return bool(bank["valid"].strip()) and bank["sram"] == "no" and bank["port"] == "no"


def read_gates(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not set(GATE_COLUMNS) <= set(reader.fieldnames):
            raise CountError(f"{path}: columns {GATE_COLUMNS} expected, found {reader.fieldnames}")
        gates = list(reader)
    for line, gate in enumerate(gates, start=2):
        if gate["domain"] not in CLOCKS:
            raise CountError(f"{path}:{line}: unknown domain {gate['domain']}")
        if not re.fullmatch(r"[\w.\[\]]+", gate["gate"]):
            raise CountError(f"{path}:{line}: unreadable gate instance {gate['gate']}")
    names = [gate["gate"] for gate in gates]
    if len(set(names)) != len(names):
        raise CountError(f"{path}: a gate is listed twice")
    return gates


def qualify(expression, scope):
    """Prefixes each signal of an expression with the hierarchical path of its scope."""
    prefix = DUT if scope == "." else f"{DUT}.{scope}"
    words = []
    for token in TOKEN.findall(expression):
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            words.append(f"{prefix}.{token}")
        else:
            words.append(token)
    return "".join(words)


def counter_name(index, copy):
    return f"bank_{index}_{copy}"


def write_monitor(banks, gates, path):
    lines = ["// Workload counts of load conditions, gate enables and SRAM accesses", "",
             "module power_monitor;", ""]

    # Declare counters
    for clock in CLOCKS:
        lines.append(f"  longint cycles_{clock} = 0;")
    lines.append("  longint symbols = 0;")
    for index, bank in enumerate(banks):
        for copy in range(int(bank["copies"])):
            lines.append(f"  longint {counter_name(index, copy)} = 0;")
            if bank["valid"].strip():
                lines.append(f"  longint {counter_name(index, copy)}_valid = 0;")
        if held(bank):
            lines.append(f"  longint change_{index}_valid = 0;")
            lines.append(f"  longint change_{index}_idle = 0;")
            lines.append(f"  bit change_{index} = 0;")
            lines.append(f"  bit change_{index}_was_valid = 0;")
    for number, _ in enumerate(gates):
        lines.append(f"  longint gate_{number} = 0;")
    for number, _ in enumerate(SRAM_PORTS):
        lines.append(f"  longint sram_{number}_a = 0;")
        lines.append(f"  longint sram_{number}_b = 0;")
    lines.append("")

    # Mark a change of a held bank's registers
    # The registers change in the update region after a clock edge, so the
    # next edge finds the mark together with the valid of the cycle that
    # formed the new value, which the previous edge stored.
    for index, bank in enumerate(banks):
        if not held(bank):
            continue
        names = " or ".join(f"{DUT}.{name}" for name in bank["registers"].split())
        lines.append(f"  always @({names}) change_{index} = 1'b1;")
    lines.append("")

    # Count per clock
    for clock in CLOCKS:
        lines.append(f"  always @(posedge {DUT}.{clock}) begin")
        lines.append(f"    cycles_{clock} <= cycles_{clock} + 1;")
        if clock == "clk_core":
            lines.append(f"    if ({DUT}.{SYMBOL_EVENT} === 1'b1) symbols <= symbols + 1;")
        for index, bank in enumerate(banks):
            if bank["clock"] != clock:
                continue
            for copy in range(int(bank["copies"])):
                name = counter_name(index, copy)
                condition = qualify(bank["condition"].replace("$k", str(copy)), bank["scope"])
                lines.append(f"    if (({condition}) === 1'b1) {name} <= {name} + 1;")
                if bank["valid"].strip():
                    valid = qualify(bank["valid"].replace("$k", str(copy)), bank["scope"])
                    lines.append(f"    if (({valid}) === 1'b1) {name}_valid <= {name}_valid + 1;")
            if held(bank):
                valid = qualify(bank["valid"], bank["scope"])
                lines.append(f"    if (change_{index} && change_{index}_was_valid) change_{index}_valid <= change_{index}_valid + 1;")
                lines.append(f"    if (change_{index} && !change_{index}_was_valid) change_{index}_idle <= change_{index}_idle + 1;")
                lines.append(f"    change_{index} = 1'b0;")
                lines.append(f"    change_{index}_was_valid = (({valid}) === 1'b1);")
        for number, gate in enumerate(gates):
            if gate["domain"] == clock:
                lines.append(f"    if ({DUT}.{gate['gate']}.enable === 1'b1) gate_{number} <= gate_{number} + 1;")
        for number, (wrapper, write_clock, read_clock) in enumerate(SRAM_PORTS):
            if write_clock == clock:
                lines.append(f"    if ({DUT}.{wrapper}.wr_en === 1'b1) sram_{number}_a <= sram_{number}_a + 1;")
            if read_clock == clock:
                lines.append(f"    if ({DUT}.{wrapper}.rd_en === 1'b1) sram_{number}_b <= sram_{number}_b + 1;")
        lines.append("  end")
        lines.append("")

    # Report at the end of the run
    lines.append("  final begin")
    for clock in CLOCKS:
        lines.append(f'    $display("POWER cycles {clock} %0d", cycles_{clock});')
    lines.append('    $display("POWER symbols %0d", symbols);')
    for index, bank in enumerate(banks):
        for copy in range(int(bank["copies"])):
            name = counter_name(index, copy)
            lines.append(f'    $display("POWER bank {index} {copy} %0d", {name});')
            if bank["valid"].strip():
                lines.append(f'    $display("POWER valid {index} {copy} %0d", {name}_valid);')
        if held(bank):
            lines.append(f'    $display("POWER change {index} %0d %0d", change_{index}_valid, change_{index}_idle);')
    for number, _ in enumerate(gates):
        lines.append(f'    $display("POWER gate {number} %0d", gate_{number});')
    for number, _ in enumerate(SRAM_PORTS):
        lines.append(f'    $display("POWER sram {number} %0d %0d", sram_{number}_a, sram_{number}_b);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def file_list(design, monitor, path):
    with open(design) as handle:
        config = json.load(handle)
    if "PDK_ROOT" not in os.environ:
        raise CountError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [kit / "RM_IHPSG13_2P_256x32_c2_bm_bist.v", kit / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
             kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    bench = config["bench"]
    for folder in bench["inc"]:
        files += sorted(Path(ROOT, folder, "models").glob("*.sv"))
    files += [ROOT / name for name in config["files"]]
    files += [ROOT / name for name in bench["files"]]
    files.append(Path(monitor))
    for name in files:
        if not Path(name).is_file():
            raise CountError(f"{name} not found")
    lines = [f"+incdir+{ROOT / folder}" for folder in bench["inc"]] + [str(name) for name in files]
    Path(path).write_text("\n".join(lines) + "\n")
    plusargs = next((entry for entry in bench["plusargs"] if "test=workload" in entry), None)
    if plusargs is None:
        raise CountError(f"{design}: no workload run")
    period = config["clocks"][0]["period_ns"]
    return shlex.split(plusargs) + [f"+period_ns={period}"]


def run(template, files, plusargs, log):
    if any(field not in template for field in ("{files}", "{top}", "{monitor}")):
        raise CountError(f"simulator command '{template}' lacks {{files}}, {{top}} or {{monitor}}")
    command = shlex.split(template.format(files=files, top=BENCH_TOP, monitor="power_monitor")) + plusargs
    print("workload counts: " + " ".join(command), flush=True)
    with open(log, "w") as record:
        result = subprocess.run(command, cwd=ROOT, stdout=record, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log).read_text()
    if result.returncode != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise CountError(f"workload run failed (exit {result.returncode}), see {log}:\n{tail}")
    return text


def parse(text, banks, gates):
    counts = {"cycles": {}, "symbols": None, "banks": {}, "valid": {}, "changes": {}, "gates": {}, "sram": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "POWER":
            continue
        if words[1] == "cycles":
            counts["cycles"][words[2]] = int(words[3])
        elif words[1] == "symbols":
            counts["symbols"] = int(words[2])
        elif words[1] in ("bank", "valid"):
            bank = banks[int(words[2])]
            key = f"{bank['unit']}/{bank['bank']}"
            counts["banks" if words[1] == "bank" else "valid"].setdefault(key, []).append(int(words[4]))
        elif words[1] == "change":
            bank = banks[int(words[2])]
            counts["changes"][f"{bank['unit']}/{bank['bank']}"] = {"valid": int(words[3]), "idle": int(words[4])}
        elif words[1] == "gate":
            counts["gates"][gates[int(words[2])]["gate"]] = int(words[3])
        elif words[1] == "sram":
            wrapper = SRAM_PORTS[int(words[2])][0]
            counts["sram"][wrapper] = {"a": int(words[3]), "b": int(words[4])}
    missing = [clock for clock in CLOCKS if not counts["cycles"].get(clock)]
    if missing or not counts["symbols"]:
        raise CountError(f"the monitor reported no cycles of {missing or 'the symbols'}")
    for bank in banks:
        key = f"{bank['unit']}/{bank['bank']}"
        if len(counts["banks"].get(key, [])) != int(bank["copies"]):
            raise CountError(f"no count for bank {key}")
        if held(bank) and key not in counts["changes"]:
            raise CountError(f"no change count for bank {key}")
    missing = [gate["gate"] for gate in gates if gate["gate"] not in counts["gates"]]
    if missing:
        raise CountError(f"no count for gate {missing[0]}")
    if len(counts["sram"]) != len(SRAM_PORTS):
        raise CountError("an SRAM port was not counted")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banks", help="bank list whose load conditions are counted")
    parser.add_argument("--gates", help="gate list whose enables are counted")
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {monitor}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        banks = read_banks(arguments.banks) if arguments.banks else []
        gates = read_gates(arguments.gates) if arguments.gates else []
        if not banks and not gates:
            raise CountError("neither banks nor gates to count")
        print(f"workload counts: {len(banks)} banks, {sum(held(bank) for bank in banks)} of them held on a valid, "
              f"{len(gates)} gates", flush=True)

        # Build the monitor and its file list
        monitor = work / "power_monitor.sv"
        write_monitor(banks, gates, monitor)
        plusargs = file_list(arguments.design, monitor, work / "files.f")

        # Run the workload and keep its counts
        text = run(arguments.simulator, work / "files.f", plusargs, work / "workload.log")
        counts = parse(text, banks, gates)
        Path(arguments.out).write_text(json.dumps(counts, indent=1) + "\n")
        print(f"workload counts: {counts['cycles']['clk_core']} clk_core cycles, {counts['symbols']} symbols, "
              f"written to {arguments.out}", flush=True)
    except (CountError, OSError, subprocess.TimeoutExpired) as error:
        print(f"workload counts: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
