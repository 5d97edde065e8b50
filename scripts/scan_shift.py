#!/usr/bin/env python3
"""Scan shift simulation of a placed or final netlist"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

import spare_rule  # noqa: E402
from scan_chains import Netlist, TraceError  # noqa: E402
from sim_run import RunError, cell_library, parse, simulate, sram_models, write_file_list  # noqa: E402

PREFIX = "scan shift:"
PATTERNS = {
    "start": r"(\d+) chains, longest (\d+) flops, (\d+) shift cycles of ([\d.]+) ns",
    "progress": r"(\d+) of (\d+) cycles at (\d+) ns",
    "mismatch": r"chain (\d+) cycle (\d+): scan_out (\S+), expected (\S+) \(bit (\d+)\)",
    "chain": r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) (PASS|FAIL)",
    "summary": r"(\d+) passed, (\d+) failed",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--timeout", type=float, default=1200.0)
    spare_rule.options(parser)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (arguments.netlist, arguments.liberty):
            if not Path(path).is_file():
                raise RunError(f"{path} not found")

        # Trace the chains
        print(f"scan-sim: tracing the chains of {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist, arguments.liberty)

        # Hold the listed spares to their rule
        spares = set()
        if arguments.spares:
            result = netlist.hold_spares(arguments.spares, arguments.spare_def)
            spares = result.spares
            print(f"scan-sim: {result.summary()}, {len(result.faults)} faults", flush=True)
            for fault in result.faults[:10]:
                print(f"scan-sim: spare rule: {fault}", flush=True)
            if result.faults:
                raise RunError(f"{len(result.faults)} faults of the spare rule")

        chains = [netlist.trace(chain) for chain in range(arguments.chains)]
        for chain, (flops, inverted) in enumerate(chains):
            print(f"scan-sim: chain {chain} traced, {len(flops)} flops{', inverting' if inverted else ''}",
                  flush=True)
            if not flops:
                raise RunError(f"chain {chain} has no flops")
        chained = sum(len(flops) for flops, _ in chains)
        total = len(netlist.scan_flops(spares))
        listed = netlist.chained_spares(chains, spares)
        if listed:
            raise RunError(f"{len(listed)} listed spares are in the chains, such as {listed[0]}")
        print(f"scan-sim: {chained} of {total} scan flops are in the chains", flush=True)
        if chained != total:
            raise RunError(f"{total - chained} scan flops are outside every chain")

        # List the netlist with the kit's cell and memory models
        files = sram_models() + [arguments.netlist, ROOT / "tests/dft/scan_shift_tb.sv"]
        write_file_list(work / "files.f", ["FUNCTIONAL"], cell_library(), files)

        # Shift
        plusargs = [f"+margin={arguments.margin}"]
        for chain, (flops, inverted) in enumerate(chains):
            plusargs += [f"+chain_length{chain}={len(flops)}", f"+chain_inverted{chain}={int(inverted)}"]
        log = work / "scan_shift.log"
        print(f"scan-sim: shifting, log in {log}", flush=True)
        code, lines = simulate(arguments.simulator, work / "files.f", "scan_shift_tb", plusargs, log, PREFIX,
                               arguments.timeout)
        parsed = parse(lines, PATTERNS, PREFIX)
    except (RunError, TraceError, spare_rule.SpareError) as error:
        print(f"scan-sim: FAIL, {error}")
        return 1

    # Judge each chain against its traced length
    results = {}
    summary = None
    for name, match in parsed:
        if name == "chain":
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                            int(match.group(5)), match.group(6))
        elif name == "summary":
            summary = (int(match.group(1)), int(match.group(2)))
    failed = 0
    print("scan-sim: chain  length  compared  mismatches  unknown  result")
    for chain, (flops, _) in enumerate(chains):
        if chain not in results:
            print(f"scan-sim: {chain:5d}  {len(flops):6d}  no result")
            failed += 1
            continue
        length, compared, mismatches, unknown, verdict = results[chain]
        if length != len(flops):
            verdict = "FAIL"
        print(f"scan-sim: {chain:5d}  {length:6d}  {compared:8d}  {mismatches:10d}  {unknown:7d}  {verdict}")
        if verdict != "PASS":
            failed += 1
    if summary is None:
        print("scan-sim: FAIL, the bench gave no summary")
        return 1
    if failed:
        print(f"scan-sim: FAIL, {failed} of {len(chains)} chains, see {log}")
        return 1
    if code != 0:
        print(f"scan-sim: FAIL, simulator exit {code}, see {log}")
        return 1
    print(f"scan-sim: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
