#!/usr/bin/env python3
"""Sign-off slack at the endpoints of the metal-only change."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CHECKS = [("max", "setup"), ("min", "hold"), ("max", "recovery"), ("min", "removal")]


def endpoints(plan):
    spares = set()
    sinks = set()
    for line in Path(plan).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell" and fields[3] == "sg13g2_sdfrbp_1":
            spares.add(fields[2])
        elif fields[0] == "connect" and not fields[1].startswith("spare_") and fields[2] in ("SCD", "B2", "A2"):
            sinks.add(fields[1])
    if not spares:
        sys.exit("metal slack: the plan names no new flop")
    return spares, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the change, for the loads of moved pins")
    arguments = parser.parse_args()

    spares, sinks = endpoints(arguments.plan)
    # The moved load pins feed the read entries of the widened bits
    text = Path(arguments.netlist).read_text()
    pins = {(spare, None) for spare in spares}
    pins |= {(sink, "SCD") for sink in sinks if "$" in sink}
    entries = set(re.findall(r"\\(u_csr\.read_entry\[[01]\]\[[05]\]\$\S+)", text))
    if len(entries) != 4:
        sys.exit(f"metal slack: {len(entries)} read entries of bits 0 and 5 in {arguments.netlist}, not 4")
    pins |= {(entry, "D") for entry in entries}
    print(f"metal slack: {len(pins)} flops or flop pins that the change reaches")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(arguments.signoff) / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                sys.exit(f"metal slack: no {path}")
            worst = {}
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                endpoint = fields[5].rsplit("/", 1)
                if len(endpoint) != 2 or ((endpoint[0], None) not in pins and tuple(endpoint) not in pins):
                    continue
                key = (fields[1], fields[2])
                slack = float(fields[4])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, fields[5], fields[6])
            if ("max", "setup") not in worst or ("min", "hold") not in worst:
                sys.exit(f"metal slack: {path} holds no setup or hold row of the change's flops")
            for key in CHECKS:
                if key in worst:
                    slack, endpoint, start = worst[key]
                    rows.append((mode, corner, key[1], slack, endpoint, start))
    for mode, corner, check, slack, endpoint, start in rows:
        print(f"metal slack: {mode} {corner} {check} {slack:+.3f} ns, {start} to {endpoint}")


if __name__ == "__main__":
    main()
