#!/usr/bin/env python3
# Clock gate check on small cases and on release 1.3

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_gate_resets.py"
CASE = ROOT / "tests" / "cases" / "gates" / "demod.v"
ESTIMATOR_GATE = "u_pilot_phase.u_estimator_gate.u_cell"
TAP_GATE = "u_equalizer.u_tap_gate.u_cell"
CORE_RESET_NET = "\\u_core_reset.sync_stage2 "


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{path.name} holds no '{old}'")
    path.write_text(text.replace(old, new, 1))


def add_cells(path, wires, cells):
    """Declares new wires ahead of the first wire and adds cells ahead of endmodule."""
    text = path.read_text()
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None or "endmodule" not in text:
        raise RuntimeError(f"{path.name} has no wire declaration or no endmodule")
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start():]
    end = text.rindex("endmodule")
    path.write_text(text[:end] + "".join(f" {cell}\n" for cell in cells) + text[end:])


def instance_span(text, name):
    """Returns the start and end of one instance statement of the netlist."""
    escaped = re.escape(name)
    match = re.search(rf"^\s*\w+\s+\\?{escaped}\s+\((.*?)\);", text, re.M | re.S)
    if match is None:
        raise RuntimeError(f"the netlist has no instance {name}")
    return match.start(), match.end()


def reconnect(path, name, pin, net):
    """Connects one pin of one instance to another net and returns the net it had."""
    text = path.read_text()
    start, end = instance_span(text, name)
    statement = text[start:end]
    found = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if found is None:
        raise RuntimeError(f"{name} has no pin {pin}")
    statement = statement[:found.start()] + f".{pin}({net})" + statement[found.end():]
    path.write_text(text[:start] + statement + text[end:])
    return found.group(1)


def or_with_reset(path):
    """Opens the estimator gate while the core reset is asserted, as the tap gate does."""
    enable = reconnect(path, ESTIMATOR_GATE, "GATE", "test_estimator_enable")
    add_cells(path, ["test_estimator_in_reset", "test_estimator_enable"], [
        f"sg13g2_inv_1 test_estimator_reset_asserted (.A({CORE_RESET_NET}), .Y(test_estimator_in_reset));",
        f"sg13g2_or2_1 test_estimator_open (.A({enable}), .B(test_estimator_in_reset), .X(test_estimator_enable));"])


def cut_reset(path, entries):
    """Ties every pin at which the reset entered the tap gate's enable to a constant."""
    add_cells(path, ["test_cut_low"], ["sg13g2_tielo test_cut_tie (.L_LO(test_cut_low));"])
    for entry in entries:
        name, pin = entry.rsplit("/", 1)
        reconnect(path, name, pin, "test_cut_low")


# Each case: name, change to the small case, expected exit code, texts the output must hold
SMALL_CASES = [
    ("good gates", None, 0, ["PASS 3 gates"]),
    ("enable without the reset", lambda path: edit(path, ".B(core_in_reset)", ".B(load_core)"), 1,
     ["u_core_bank_gate.u_cell: 3 reset flops behind it, and its enable cone"]),
    ("reset only behind a flop",
     lambda path: edit(path, "core_reset_asserted (.A(core_branch_1)", "core_reset_asserted (.A(core_data_0)"), 1,
     ["FAIL u_core_bank_gate.u_cell: 3 reset flops behind it"]),
    ("reset flop behind a gate without reset",
     lambda path: edit(path, ".D(data_0), .RESET_B(one)", ".D(data_0), .RESET_B(core_branch_0)"), 1,
     ["FAIL u_data_gate.u_cell: 1 reset flops behind it"]),
    ("test enable from test mode", lambda path: edit(path, ".GATE(load_core), .SCE(scan_en)",
                                                     ".GATE(load_core), .SCE(test_mode)"), 1,
     ["u_data_gate.u_cell: its test enable is test_mode, not scan_en"]),
    ("test enable inverted", lambda path: edit(path, "sg13g2_buf_1 scan_buffer (.A(scan_en), .X(",
                                               "sg13g2_inv_1 scan_buffer (.A(scan_en), .Y("), 1,
     ["u_core_bank_gate.u_cell: its test enable is the inverse of scan_en"]),
    ("gate with no flop", lambda path: path.write_text(path.read_text().replace(".CLK(data_gated)", ".CLK(clk_core)")),
     1, ["u_data_gate.u_cell: no flop is clocked through it"]),
    ("reset from no synchronizer",
     lambda path: edit(path, ".RESET_B(core_branch_1), .Q(core_data_2)", ".RESET_B(rst_core_n), .Q(core_data_2)"), 1,
     ["u_core_bank_gate.u_cell: 1 reset flops behind it take their reset from no synchronizer"]),
    ("bank of two resets, enable with one",
     lambda path: edit(path, ".RESET_B(core_branch_1), .Q(core_data_2)", ".RESET_B(cfg_rst_n), .Q(core_data_2)"), 1,
     ["holds no net of the u_cfg_reset reset tree"]),
    ("gate clock from a flop", lambda path: edit(path, "u_data_gate.u_cell (.CLK(clk_core)",
                                                 "u_data_gate.u_cell (.CLK(core_data_0)"), 1,
     ["u_data_gate.u_cell: its clock comes from core_data_0, not from a clock port"]),
    ("enable undriven", lambda path: edit(path, "sg13g2_or2_1 core_open", "// sg13g2_or2_1 core_open"), 1,
     ["nets of its enable cone have no driver, such as core_enable"]),
    ("cell without a view", lambda path: edit(path, "sg13g2_or2_1 core_open", "sg13g2_or2_9 core_open"), 1,
     ["no Liberty view for ['sg13g2_or2_9']"]),
    ("netlist cut short", lambda path: path.write_text(path.read_text().split("// Configuration bank")[0]), 1,
     ["ends inside a statement"]),
    ("netlist missing", lambda path: path.unlink(), 1, ["No such file"]),
]


def run(netlist, liberty):
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--liberty", *liberty],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


def judge(name, code, output, expected_code, texts):
    missing = [text for text in texts if text not in output]
    if code == expected_code and not missing and "Traceback" not in output:
        print(f"  passed: exit {code}", flush=True)
        return True
    print(f"  failed: exit {code}, expected {expected_code} and {missing}", flush=True)
    print(output, flush=True)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of release 1.3")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty of the cells and SRAMs")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gates" / "test")
    options = parser.parse_args()
    shutil.rmtree(options.work, ignore_errors=True)
    options.work.mkdir(parents=True)

    passed = 0
    failed = 0
    for number, (name, change, expected_code, texts) in enumerate(SMALL_CASES):
        print(f"test gate check: {name}", flush=True)
        path = options.work / f"case_{number}.v"
        shutil.copyfile(CASE, path)
        if change is not None:
            change(path)
        code, output = run(path, options.liberty)
        (options.work / f"case_{number}.log").write_text(output)
        if judge(name, code, output, expected_code, texts):
            passed += 1
        else:
            failed += 1

    # Release 1.3 as built: the estimator gate's enable misses the reset
    print(f"test gate check: release 1.3 ({options.netlist})", flush=True)
    if not options.netlist.is_file():
        print(f"  failed: {options.netlist} is not built")
        print(f"{passed} passed, {failed + 3} failed")
        return 1
    code, output = run(options.netlist, options.liberty)
    (options.work / "release.log").write_text(output)
    tap_line = re.search(rf"^check gate resets: {re.escape(TAP_GATE)}\s.*\bpass$", output, re.M)
    good = judge("release 1.3", code, output, 1,
                 [f"FAIL {ESTIMATOR_GATE}: 104 reset flops behind it, and its enable cone", "FAIL 1 of 2 gates"])
    if good and tap_line is None:
        print(f"  failed: {TAP_GATE} is not judged a pass")
        good = False
    passed += good
    failed += not good
    entries = re.search(rf"^check gate resets:\s+{re.escape(TAP_GATE)}: reset of \S+ enters the enable at (.*)$",
                        output, re.M)

    # Estimator enable ORed with the core reset
    print("test gate check: release 1.3 with the estimator gate open in reset", flush=True)
    fixed = options.work / "release_fixed.v"
    shutil.copyfile(options.netlist, fixed)
    or_with_reset(fixed)
    code, output = run(fixed, options.liberty)
    (options.work / "release_fixed.log").write_text(output)
    good = judge("fixed", code, output, 0, ["PASS 2 gates"])
    passed += good
    failed += not good

    # Tap gate enable cut from its reset, on the fixed copy
    print("test gate check: release 1.3 fixed, with the tap gate's enable cut from the reset", flush=True)
    if entries is None or " more pins" in entries.group(1):
        print(f"  failed: the check named no pin or too many where the reset enters {TAP_GATE}'s enable")
        failed += 1
    else:
        cut = options.work / "release_cut.v"
        shutil.copyfile(fixed, cut)
        pins = entries.group(1).split()
        cut_reset(cut, pins)
        print(f"  cut at {' '.join(pins)}", flush=True)
        code, output = run(cut, options.liberty)
        (options.work / "release_cut.log").write_text(output)
        good = judge("cut", code, output, 1, [f"FAIL {TAP_GATE}: 144 reset flops behind it, and its enable cone",
                                              "FAIL 1 of 2 gates"])
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
