#!/usr/bin/env python3
# Pilot phase equivalence with the open tools

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

UNITS = ["demod_pkg.sv", "clock_gate.sv", "cordic_atan2.sv", "phase_estimator.sv", "sram_2p_512x32.sv",
         "pilot_phase.sv"]
MACRO_MODULE = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
MACROS = [f"pilot_ram{index}.u_macro" for index in range(4)]
OUTPUTS = {"out_valid", "out_first", "out_last", "out_abort", "out_i", "out_q", "out_phase", "out_tag", "idle"}
HERE = Path(__file__).resolve().parent

# Pins that the kit's model reads only under an access, with that access;
# every other pin is compared in every cycle. The BIST pins are read only
# under BIST_EN, which the harness checks to be low.
ACCESS_A = "{design}_{index}_A_MEN && ({design}_{index}_A_WEN || {design}_{index}_A_REN)"
ACCESS_B = "{design}_{index}_B_MEN && ({design}_{index}_B_WEN || {design}_{index}_B_REN)"
WRITE_A = "{design}_{index}_A_MEN && {design}_{index}_A_WEN"
WRITE_B = "{design}_{index}_B_MEN && {design}_{index}_B_WEN"
BIST_A = "{design}_{index}_A_BIST_EN"
BIST_B = "{design}_{index}_B_BIST_EN"
PIN_CONDITIONS = {
    "A_ADDR": ACCESS_A, "A_DIN": WRITE_A, "A_BM": WRITE_A,
    "B_ADDR": ACCESS_B, "B_DIN": WRITE_B, "B_BM": WRITE_B,
    "A_BIST_CLK": BIST_A, "A_BIST_MEN": BIST_A, "A_BIST_WEN": BIST_A, "A_BIST_REN": BIST_A,
    "A_BIST_ADDR": BIST_A, "A_BIST_DIN": BIST_A, "A_BIST_BM": BIST_A,
    "B_BIST_CLK": BIST_B, "B_BIST_MEN": BIST_B, "B_BIST_WEN": BIST_B, "B_BIST_REN": BIST_B,
    "B_BIST_ADDR": BIST_B, "B_BIST_DIN": BIST_B, "B_BIST_BM": BIST_B,
}


def progress(text):
    print(f"pilot equivalence: {text}", flush=True)


def run(command, log):
    progress(" ".join(str(word) for word in command[:2]) + f" ... ({log.name})")
    with open(log, "w") as stream:
        result = subprocess.run([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"pilot equivalence: {command[0]} failed, see {log}")


def kit_models(work):
    """Copy the kit's core model without its two timing variables, which no synthesis front end reads."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    lines = (kit / CORE).read_text().splitlines(keepends=True)
    timing = {"real time_a;", "real time_b;", "time_a=$realtime;", "time_b=$realtime;"}
    dropped = [line for line in lines if line.strip() in timing]
    if len(dropped) != 4:
        sys.exit(f"pilot equivalence: expected 4 timing lines in {kit / CORE}, found {len(dropped)}")
    core = work / "core_model.v"
    core.write_text("".join(line for line in lines if line.strip() not in timing))
    return kit / f"{MACRO_MODULE}.v", core


def elaborate(name, top, files, macros, sources, work):
    """Flatten one design and turn its clock gates into register enables."""
    macro, core = kit_models(work)
    if macros == "kit":
        models = f"read_verilog -DFUNCTIONAL {macro} {core}; "
    else:
        models = f"read_verilog -DFUNCTIONAL -lib {macro}; "
    raw = work / f"{name}_gated.json"
    script = (models + f"read_slang --ignore-assertions {sources / 'clock_gate_box.v'} "
              + " ".join(str(path) for path in files)
              + f" --top {top}; hierarchy -top {top}; proc; flatten; opt_expr; opt_clean; write_json {raw}")
    run(["yosys", "-p", script], work / f"{name}_read.log")

    enabled = work / f"{name}_enabled.json"
    run([sys.executable, HERE / "gates_to_enables.py", raw, enabled, "--top", top, "--clock", "clk"],
        work / f"{name}_gates.log")
    print((work / f"{name}_gates.log").read_text(), end="")

    # Hand the macros to the harness as ports under shared macros, and build
    # the remaining memories as registers, so that each register can start
    # as its twin in the other design does
    if macros == "shared":
        expose = f"expose -evert {top}/t:{MACRO_MODULE}; opt_clean; memory_map; opt_clean; "
    else:
        expose = "memory_map; opt_clean; "
    design = work / f"{name}.il"
    ports = work / f"{name}_ports.json"
    script = (f"read_json {enabled}; hierarchy -top {top}; opt_clean; memory_collect; opt_clean; {expose}"
              f"check -assert; rename {top} {name}; write_rtlil {design}; write_json {ports}")
    run(["yosys", "-p", script], work / f"{name}_write.log")
    module = json.load(open(ports))["modules"][name]
    if macros == "kit" and any(cell["type"] == MACRO_MODULE for cell in module["cells"].values()):
        sys.exit(f"pilot equivalence: {name} still holds a macro box")
    return design, module["ports"]


def macro_pins(ports, prefix):
    """Pins of each macro that the design exposes, by macro and pin name."""
    pins = {}
    for macro in MACROS:
        found = {}
        for port, value in ports.items():
            if port.startswith(prefix + macro + "."):
                found[port[len(prefix + macro) + 1:]] = (port, value["direction"], len(value["bits"]))
        if len(found) != 34:
            sys.exit(f"pilot equivalence: {prefix}{macro} exposes {len(found)} pins, not 34")
        pins[macro] = found
    return pins


def shared_harness(grade_ports, reference_ports, sources, work):
    """Harness text in which both designs read each macro through one read port with free data."""
    grade = macro_pins(grade_ports, "")
    reference = macro_pins(reference_ports, "u_early.")
    text = (sources / "pilot_phase_miter.v").read_text()
    declarations = []
    grade_connections = []
    reference_connections = []
    models = []
    for index, macro in enumerate(MACROS):
        for pin, (port, direction, width) in sorted(grade[macro].items()):
            other_port, other_direction, other_width = reference[macro][pin]
            if (direction, width) != (other_direction, other_width):
                sys.exit(f"pilot equivalence: {macro}.{pin} differs between the designs")
            range_text = f"[{width - 1}:0] " if width > 1 else ""
            if direction == "output":
                declarations.append(f"  wire {range_text}grade_{index}_{pin};")
                declarations.append(f"  wire {range_text}reference_{index}_{pin};")
                grade_connections.append(f"    .\\{port} (grade_{index}_{pin}),")
                reference_connections.append(f"    .\\{other_port} (reference_{index}_{pin}),")
                condition = PIN_CONDITIONS.get(pin, "1'b1").format(design="grade", index=index)
                models.append(f"    if ({condition}) assert (grade_{index}_{pin} == reference_{index}_{pin});")
            else:
                declarations.append(f"  wire {range_text}macro_{index}_{pin};")
                grade_connections.append(f"    .\\{port} (macro_{index}_{pin}),")
                reference_connections.append(f"    .\\{other_port} (macro_{index}_{pin}),")
        declarations += [
            f"  (* anyseq *) wire [31:0] fresh_{index};",
            f"  (* anyconst *) wire [31:0] port_a_{index};",
            f"  reg [31:0] read_data_{index};",
            f"  wire read_{index} = grade_{index}_B_MEN && grade_{index}_B_REN && !grade_{index}_B_WEN;",
            f"  always @(posedge clk) if (read_{index}) read_data_{index} <= fresh_{index};",
            f"  assign macro_{index}_B_DOUT = read_data_{index};",
            f"  assign macro_{index}_A_DOUT = port_a_{index};",
        ]
        models += [
            f"    assert (!grade_{index}_A_BIST_EN && !grade_{index}_B_BIST_EN);",
            f"    assert (!grade_{index}_A_REN && !grade_{index}_B_WEN);",
            f"    assert (grade_{index}_A_CLK == clk && grade_{index}_B_CLK == clk);",
        ]
    text = text.replace("  wire [54:0] grade_out;", "\n".join(declarations) + "\n\n  wire [54:0] grade_out;")
    text = text.replace("    .clk       (clk),\n    .rst_n     (rst_n),",
                        "    .clk       (clk),\n    .rst_n     (rst_n),\n@@CONNECTIONS@@", 2)
    text = text.replace("@@CONNECTIONS@@", "\n".join(grade_connections), 1)
    text = text.replace("@@CONNECTIONS@@", "\n".join(reference_connections), 1)
    text = text.replace("    assert (grade_out == reference_out);",
                        "    assert (grade_out == reference_out);\n" + "\n".join(models))
    if "@@" in text or text.count("assert (") != 1 + len(models) or len(models) != 4 * (32 + 3):
        sys.exit("pilot equivalence: the shared harness was not written whole")
    harness = work / "pilot_phase_miter.v"
    harness.write_text(text)
    return harness


def build_miter(grade, reference, harness, power_up, work):
    """Flatten the harness with both designs, with registers synchronous, and couple the power-up."""
    miter = work / "miter.json"
    script = (f"read_rtlil {grade}; read_rtlil {reference}; read_verilog -formal {harness}; "
              f"prep -top pilot_phase_miter; flatten; setundef -anyseq; async2sync; "
              f"check -assert; write_json {miter}")
    run(["yosys", "-p", script], work / "miter.log")
    if power_up == "free":
        return miter
    coupled = work / "miter_coupled.json"
    run([sys.executable, HERE / "couple_registers.py", miter, coupled, "--top", "pilot_phase_miter",
         "--clock", "clk", "--first", "u_grade.", "--second", "u_reference.u_early.", "--minimum", "1400"],
        work / "couple.log")
    print((work / "couple.log").read_text(), end="")
    return coupled


def write_aiger(miter, work):
    """Lower the coupled harness to an AIGER model whose assumptions are constraints."""
    aiger = work / "miter.aig"
    script = (f"read_json {miter}; hierarchy -top pilot_phase_miter; chformal -assume -early; "
              f"formalff -setundef -clk2ff -ff2anyinit; chformal -live -fair -cover -remove; opt_clean; "
              f"setundef -undriven -anyseq; opt -fast; techmap; opt -fast; formalff -clk2ff -ff2anyinit; "
              f"simplemap; dffunmap; aigmap; opt_clean; stat; "
              f"write_aiger -I -B -zinit -map {work / 'miter.aim'} {aiger}")
    run(["yosys", "-p", script], work / "aiger.log")
    return aiger


def solve(aiger, commands, args, work, name):
    """Run the AIG solver with a wall budget and return its exit code and log."""
    progress(f"{name}: {commands}, {args.timeout} s")
    start = time.monotonic()
    log = work / f"{name}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["timeout", str(args.timeout), "yosys-abc", "-c",
                                 f"read_aiger {aiger}; fold; strash; print_stats; {commands}"],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    progress(f"{name}: exit {result.returncode} after {time.monotonic() - start:.0f} s")
    return result.returncode, log.read_text()


def verdict_lines(text):
    return [line.strip() for line in text.splitlines()
            if line.startswith(("Networks are", "Property proved", "Property UNDECIDED", "No output failed",
                                "UNSATISFIABLE", "SATISFIABLE",
                                "Reached limit", "Invariant F", "Verification of invariant"))
            or "was asserted in frame" in line]


def prove(aiger, args, work):
    """Unbounded proof: register correspondence first, then reachability on what is left."""
    reduced = work / "reduced.aig"
    code, text = solve(aiger, f"&get -n; &scorr -v; &put; print_stats; write_aiger {reduced}", args, work,
                       "correspondence")
    sizes = [line for line in text.splitlines() if " lat =" in line]
    if code != 0 or len(sizes) != 2 or not reduced.is_file():
        progress("no answer: the register correspondence did not finish")
        return 2
    latches = int(sizes[-1].split(" lat =")[1].split()[0])
    progress(f"register correspondence leaves {latches} of "
             f"{int(sizes[0].split(' lat =')[1].split()[0])} registers")

    # With no register left the check is combinational
    commands = "dprove -v" if latches == 0 else "pdr -v"
    code, text = solve(reduced, commands, args, work, "prove")
    verdicts = verdict_lines(text)
    for line in verdicts:
        progress(f"prover: {line}")
    if code != 0:
        progress("no answer: the prover stopped or ran out of time")
        return 2
    if any(line.startswith(("Networks are equivalent", "Property proved", "UNSATISFIABLE")) for line in verdicts):
        progress("proved")
        return 0
    if any(line.lower().startswith("networks are not equivalent") or "was asserted in frame" in line
           or line.startswith("SATISFIABLE") for line in verdicts):
        progress("difference found; run the bounded search for its shortest trace")
        return 1
    progress("no answer")
    return 2


def search(aiger, args, work):
    """Shortest difference by bounded search after register correspondence."""
    witness = work / "difference.aiw"
    code, text = solve(aiger, f"&get -n; &scorr; &put; print_stats; bmc3 -F {args.depth}; write_cex -a {witness}",
                       args, work, "search")
    verdicts = verdict_lines(text)
    for line in verdicts:
        progress(f"search: {line}")
    if code != 0:
        progress("no answer: the search stopped or ran out of time")
        return 2
    if not any("was asserted in frame" in line for line in verdicts):
        progress(f"no difference to depth {args.depth}: a bounded result, not a proof")
        return 0
    table = work / "difference.txt"
    result = subprocess.run([sys.executable, HERE / "witness_stimulus.py", witness, work / "miter.aim",
                             "--stimulus", work / "difference.hex"], stdout=open(table, "w"))
    if result.returncode != 0:
        sys.exit("pilot equivalence: the trace could not be read")
    progress(f"difference found; inputs cycle by cycle in {table}, stimulus in difference.hex")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="folder of release 3.0's RTL")
    parser.add_argument("--reference", required=True, help="folder of release 2.1's RTL")
    parser.add_argument("--sources", required=True, help="folder of the wrappers and the harness")
    parser.add_argument("--wrapper-top", required=True, help="release 2.1 in a wrapper of that folder")
    parser.add_argument("--expect", choices=["proved", "difference"], required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macros", choices=["kit", "shared"], default="kit")
    parser.add_argument("--power-up", choices=["coupled", "free"], default="coupled")
    parser.add_argument("--mode", choices=["bmc", "prove"], default="bmc")
    parser.add_argument("--depth", type=int, default=200)
    parser.add_argument("--spacing", action="store_true", help="no symbol in the cycle after a symbol")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    sources = Path(args.sources).resolve()
    grade, grade_ports = elaborate("grade", "pilot_phase", [Path(args.grade).resolve() / unit for unit in UNITS],
                                   args.macros, sources, work)
    reference, reference_ports = elaborate(
        "reference", args.wrapper_top,
        [Path(args.reference).resolve() / unit for unit in UNITS] + [sources / f"{args.wrapper_top}.sv"],
        args.macros, sources, work)
    if args.macros == "shared":
        harness = shared_harness(grade_ports, reference_ports, sources, work)
    else:
        harness = work / "pilot_phase_miter.v"
        harness.write_text((sources / "pilot_phase_miter.v").read_text())
    if args.spacing:
        text = harness.read_text()
        marker = "    if (released) assume (rst_n);"
        if marker not in text:
            sys.exit("pilot equivalence: the harness has no reset assumption to extend")
        text = text.replace("  // Start in reset and release it once",
                            "  // Take symbols at most every second cycle\n"
                            "  reg symbol_before = 1'b0;\n\n"
                            "  always @(posedge clk) symbol_before <= in_valid;\n\n"
                            "  // Start in reset and release it once")
        harness.write_text(text.replace(marker, marker + "\n    if (symbol_before) assume (!in_valid);"))
        if "symbol_before) assume" not in harness.read_text():
            sys.exit("pilot equivalence: the spacing assumption was not written")
    miter = build_miter(grade, reference, harness, args.power_up, work)

    aiger = write_aiger(miter, work)
    result = search(aiger, args, work) if args.mode == "bmc" else prove(aiger, args, work)
    outcome = {0: "proved" if args.mode == "prove" else "no difference to the depth", 1: "difference"}
    found = outcome.get(result, "no answer")
    progress(f"{args.wrapper_top}, {args.macros} macros, {args.mode}: {found}, expected {args.expect}")
    return 0 if found == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
