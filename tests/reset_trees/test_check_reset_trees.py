#!/usr/bin/env python3
# Reset tree check on small cases

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_reset_trees.tcl"
TO_DEF = ROOT / "tests" / "reset_trees" / "case_def.tcl"
CASE = ROOT / "tests" / "cases" / "reset_trees"

THIRD_LEVEL = "  sg13g2_buf_1 core_buffer_2 (.A(core_branch_1), .X(core_branch_2));\n"
ROOT_CHAIN = (
    "  sg13g2_buf_1 core_root_buffer_0 (.A(core_root_0), .X(core_root_1));\n"
    "  sg13g2_buf_1 core_root_buffer_1 (.A(core_root_1), .X(core_root_2));\n"
    "  sg13g2_buf_1 core_root_buffer_2 (.A(core_root_2), .X(core_root_3));\n"
    "  sg13g2_buf_1 core_root_buffer_3 (.A(core_root_3), .X(core_rst_n));\n")
LATE_NET = "*2 core_branch_1\n"
LATE_PARASITICS = (
    "\n*D_NET *2 1.5\n*CONN\n*I core_buffer_1:X O\n*I core_flop_8:RESET_B I\n"
    "*CAP\n1 core_buffer_1:X 1.5\n*RES\n1 core_buffer_1:X core_flop_8:RESET_B 20.0\n*END\n")


def edit(folder, name, old, new, count=1):
    path = folder / name
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{name} holds no '{old}'")
    path.write_text(text.replace(old, new, count))


def add_wires(folder, *names):
    edit(folder, "demod.v", "  wire one;\n", "  wire one;\n" + "".join(f"  wire {name};\n" for name in names))


def third_level(folder):
    add_wires(folder, "core_branch_2")
    edit(folder, "demod.v", ".A(core_rst_n), .X(core_branch_1)", ".A(core_branch_0), .X(core_branch_1)")
    edit(folder, "demod.v", ".RESET_B(core_branch_1), .Q(core_data_8)", ".RESET_B(core_branch_2), .Q(core_data_8)")
    edit(folder, "demod.v", "\nendmodule", THIRD_LEVEL + "\nendmodule")


def root_chain(folder):
    add_wires(folder, *(f"core_root_{index}" for index in range(4)))
    edit(folder, "demod.v", ".S(test_mode), .X(core_rst_n)", ".S(test_mode), .X(core_root_0)")
    edit(folder, "demod.v", "\nendmodule", ROOT_CHAIN + "\nendmodule")


def late_release(folder):
    edit(folder, "demod.spef", "*1 core_branch_0\n", "*1 core_branch_0\n" + LATE_NET)
    path = folder / "demod.spef"
    path.write_text(path.read_text() + LATE_PARASITICS)


# Each case: name, change to the good case, expected exit code, text the output must hold
CASES = [
    ("good trees", None, 0, "check reset trees: passed, 6 trees"),
    ("flops at three levels", third_level, 1, "u_core_reset flops at 3 levels"),
    ("root chain too long", root_chain, 1, "u_core_reset 5 levels deep against 2"),
    ("flop cleared from the port",
     lambda folder: edit(folder, "demod.v", ".RESET_B(core_branch_1), .Q(core_data_8)",
                         ".RESET_B(rst_core_n), .Q(core_data_8)"), 1,
     "1 RESET_B pins reached from no tree, first core_flop_8/RESET_B"),
    ("synchronizer missing",
     lambda folder: edit(folder, "demod.v", "u_fec_reset.sync_stage2", "u_fec_sync.sync_stage2"), 1,
     "no synchronizer u_fec_reset"),
    ("inverted branch",
     lambda folder: edit(folder, "demod.v", "sg13g2_buf_1 core_buffer_1 (.A(core_rst_n), .X(core_branch_1))",
                         "sg13g2_inv_1 core_buffer_1 (.A(core_rst_n), .Y(core_branch_1))"), 1,
     "4 RESET_B pins get the reset of u_core_reset inverted, first core_flop_5/RESET_B"),
    ("late core release", late_release, 1, "FAIL u_core_reset latest release"),
    ("clock missing from the constraints",
     lambda folder: edit(folder, "demod_func.sdc", "create_clock -name clk_adc", "# create_clock -name clk_adc"), 1,
     "u_adc_reset is clocked by 0 clocks, not one"),
    ("parasitics missing", lambda folder: (folder / "demod.spef").unlink(), None, "demod.spef"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_trees" / "test")
    parser.add_argument("--layout", required=True, help="layout tool command")
    options = parser.parse_args()
    layout = shlex.split(options.layout)

    passed = 0
    failed = 0
    for number, (name, change, expected_code, expected_text) in enumerate(CASES):
        print(f"test reset tree check: {name}", flush=True)
        folder = options.work / f"case_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(CASE, folder)
        if change is not None:
            change(folder)
        environment = dict(os.environ, FLOW_OUT=str(folder), CHECK_SPARE_LIST="", CASE_NETLIST=str(folder / "demod.v"),
                           CASE_DEF=str(folder / "demod.def"), CHECK_DEF=str(folder / "demod.def"),
                           CHECK_SPEF=str(folder / "demod.spef"), CHECK_SDC=str(folder / "demod_func.sdc"))
        conversion = subprocess.run(layout + [str(TO_DEF)], capture_output=True, text=True, cwd=ROOT, env=environment)
        if conversion.returncode != 0:
            failed += 1
            print(f"  failed: the case does not convert to DEF (exit {conversion.returncode})")
            print(conversion.stdout + conversion.stderr)
            continue
        result = subprocess.run(layout + [str(CHECK)], capture_output=True, text=True, cwd=ROOT, env=environment)
        output = result.stdout + result.stderr
        # A check that cannot run must still fail, with whatever exit code the tool gives
        if expected_code is None:
            good = result.returncode != 0 and "check reset trees: passed" not in output
        else:
            good = result.returncode == expected_code
        if good and expected_text in output:
            passed += 1
            print(f"  passed: exit {result.returncode}")
        else:
            failed += 1
            print(f"  failed: exit {result.returncode}, expected {expected_code or 'nonzero'} and '{expected_text}'")
            print(output)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
