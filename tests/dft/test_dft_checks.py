#!/usr/bin/env python3
"""Scan shift and four-state checks on bad inputs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_chains import Netlist  # noqa: E402

SCAN_SHIFT = ROOT / "scripts/scan_shift.py"
XCHECK = ROOT / "scripts/xcheck.py"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def run(command, log):
    print(f"running {Path(str(command[1])).name} ...", flush=True)
    result = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=1800)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def chain_verdicts(output):
    return {int(match.group(1)): match.group(2)
            for match in re.finditer(r"^scan-sim:\s+(\d+)\s+\d+\s+\d+\s+\d+\s+\d+\s+(PASS|FAIL)$", output, re.M)}


def tie_pin(netlist, name, pin, path):
    """Writes a copy of the netlist with one pin of an instance tied low."""
    text = Path(netlist).read_text()
    match = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise RuntimeError(f"{name} not found in {netlist}")
    end = text.index(");", match.end())
    cell, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[match.start():end])
    if count != 1:
        raise RuntimeError(f"{name} has no pin {pin}")
    Path(path).write_text(text[:match.start()] + cell + text[end:])


def disable_scan_enable(netlist, liberty, path, chain):
    """Writes a copy of the netlist with the scan enable of one flop in the middle of a chain tied low."""
    flops, _ = Netlist(netlist, liberty).trace(chain)
    name = flops[len(flops) // 2]
    tie_pin(netlist, name, "SCE", path)
    return name


def cut_scan_data(netlist, liberty, path, chain):
    """Writes a copy of the netlist with the scan data input of one flop tied low."""
    flops, _ = Netlist(netlist, liberty).trace(chain)
    name = flops[len(flops) // 3]
    tie_pin(netlist, name, "SCD", path)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    if not Path(arguments.netlist).is_file():
        tally.record("netlist present", False, f"{arguments.netlist} not found")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    scan = [sys.executable, SCAN_SHIFT, "--liberty", arguments.liberty]

    # Scan enable tied low on one flop of chain 3
    broken = work / "scan_enable_tied.v"
    flop = disable_scan_enable(arguments.netlist, arguments.liberty, broken, 3)
    print(f"tied the scan enable of {flop} low", flush=True)
    code, output = run(scan + ["--netlist", broken, "--work", work / "scan_enable_tied",
                               "--simulator", arguments.simulator], work / "scan_enable_tied.log")
    verdicts = chain_verdicts(output)
    tally.record("scan enable tied low fails chain 3 alone",
                 code == 1 and verdicts.get(3) == "FAIL"
                 and all(verdicts.get(chain) == "PASS" for chain in range(8) if chain != 3),
                 f"exit {code}, chains {verdicts}")

    # Scan data input cut on one flop of chain 6
    broken = work / "scan_data_cut.v"
    flop = cut_scan_data(arguments.netlist, arguments.liberty, broken, 6)
    print(f"tied the scan data input of {flop} low", flush=True)
    code, output = run(scan + ["--netlist", broken, "--work", work / "scan_data_cut",
                               "--simulator", arguments.simulator], work / "scan_data_cut.log")
    tally.record("cut chain stops the trace", code == 1 and "chain 6: reaches the constant 1'b0" in output,
                 f"exit {code}")

    # Missing netlist
    code, output = run(scan + ["--netlist", work / "missing.v", "--work", work / "missing",
                               "--simulator", arguments.simulator], work / "missing.log")
    tally.record("missing netlist fails", code == 1 and "not found" in output, f"exit {code}")

    # Simulator that prints a line the script cannot read
    code, output = run(scan + ["--netlist", arguments.netlist, "--work", work / "unparsed",
                               "--simulator", "echo scan shift: chain three is fine {files} {top}"],
                       work / "unparsed.log")
    tally.record("unparsed line fails", code == 1 and "unparsed line" in output, f"exit {code}")

    # Simulator that prints nothing and exits 0
    code, output = run(scan + ["--netlist", arguments.netlist, "--work", work / "silent",
                               "--simulator", "true {files} {top}"], work / "silent.log")
    tally.record("silent simulator fails", code == 1 and "no summary" in output, f"exit {code}")

    # Simulator that hangs
    code, output = run(scan + ["--netlist", arguments.netlist, "--work", work / "hang", "--timeout", "3",
                               "--simulator", "sh -c 'sleep 60' {files} {top}"], work / "hang.log")
    tally.record("time-out fails", code == 1 and "timed out" in output, f"exit {code}")

    # Four-state run with rst_fec_n left out
    code, output = run([sys.executable, XCHECK, "--spec", ROOT / "doc/interface.rst", "--work", work / "omit_fec",
                        "--scenarios", "all", "--omit", "fec", "--simulator", arguments.simulator],
                       work / "omit_fec.log")
    tally.record("rst_fec_n left out fails on the stream outputs",
                 code == 1 and "unknown or unchecked m_axis_tvalid, m_axis_tlast, m_axis_tuser" in output,
                 f"exit {code}")

    # Specification without the minimum reset lengths
    spec = work / "interface_without_lengths.rst"
    spec.write_text((ROOT / "doc/interface.rst").read_text().replace("Minimum reset length", "Reset length"))
    code, output = run([sys.executable, XCHECK, "--spec", spec, "--work", work / "no_lengths",
                        "--simulator", arguments.simulator], work / "no_lengths.log")
    tally.record("missing reset lengths fail", code == 1 and "Minimum reset length" in output, f"exit {code}")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
