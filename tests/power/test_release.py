#!/usr/bin/env python3
"""Release 2.0 power tables against a gate list and a netlist that each miss something"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "power" / "tables.py"

# The close counts of the pilot estimator are planned as gated and sit behind this gate alone
REMOVED_GATE = "u_pilot_phase.u_close_gate"
REMOVED_BANK = "u_pilot_phase close_count"

# A tier buffer that hangs from no clock, as one left behind by the clock stage would
STRAY_TIER = "  sg13g2_buf_16 clk_core_tier_west_stray (.A(scan_en), .X(clk_core_tier_west_stray_net));\n"


def run_tables(arguments, out, gates=None, netlist=None):
    command = [sys.executable, str(SCRIPT), "--signoff", arguments.signoff,
               "--netlist", str(netlist or arguments.netlist),
               "--before-signoff", arguments.before_signoff, "--before-netlist", arguments.before_netlist,
               "--liberty", arguments.liberty, "--macro-liberty", *arguments.macro_liberty,
               "--banks", arguments.banks, "--counts", arguments.counts, "--gates", str(gates or arguments.gates),
               "--gate-counts", arguments.gate_counts, "--prefix", "power_lp_", "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for option in ("--signoff", "--netlist", "--before-signoff", "--before-netlist", "--liberty", "--banks",
                   "--counts", "--gates", "--gate-counts", "--work"):
        parser.add_argument(option, required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Real inputs: every planned bank has its gate and every tier buffer its row
    print("test power release: release 2.0 as laid out", flush=True)
    code, text = run_tables(arguments, work / "real")
    if code != 0 or "power tables: PASS" not in text:
        print(f"  FAIL: exit {code} on the real inputs\n{text}")
        failures += 1
    else:
        print("  passes as it should")

    # Gate list without the close count gate
    print(f"test power release: gate list without {REMOVED_GATE}", flush=True)
    lines = Path(arguments.gates).read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split("\t")[0] != REMOVED_GATE]
    if len(kept) != len(lines) - 1:
        print(f"  FAIL: {REMOVED_GATE} is not listed once in {arguments.gates}")
        return 1
    gates = work / "gates_without_close.tsv"
    gates.write_text("".join(kept))
    code, text = run_tables(arguments, work / "without_gate", gates=gates)
    expected = f"{REMOVED_BANK} is planned as gated, but no gate of the gate list covers its registers"
    if code != 1 or expected not in text:
        print(f"  FAIL: exit {code} without {REMOVED_GATE}\n{text}")
        failures += 1
    else:
        print(f"  fails as it should ({REMOVED_BANK} has no gate)")

    # Netlist with a tier buffer outside the clock tree
    print("test power release: netlist with a stray tier buffer", flush=True)
    text = Path(arguments.netlist).read_text()
    end = text.rfind("endmodule")
    if end < 0:
        print(f"  FAIL: no endmodule in {arguments.netlist}")
        return 1
    netlist = work / "stray_tier.v"
    netlist.write_text(text[:end] + STRAY_TIER + text[end:])
    code, text = run_tables(arguments, work / "stray_tier", netlist=netlist)
    expected = "cells of kind gate tier"
    if code != 1 or expected not in text or "but the clock tree table has" not in text:
        print(f"  FAIL: exit {code} with a stray tier buffer\n{text}")
        failures += 1
    else:
        print("  fails as it should (gate tier row short of the netlist)")

    print("test power release: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
