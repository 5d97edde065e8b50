#!/usr/bin/env python3
"""Equalizer length: top module against the receiver model."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import receiver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/demod.sv")
    args = parser.parse_args()

    # Read the parameter given to the equalizer instance
    text = Path(args.rtl).read_text()
    match = re.search(r"equalizer\s*#\s*\(\s*\.TAPS\s*\(\s*(\d+)\s*\)\s*\)\s*u_equalizer", text)
    if not match:
        print(f"taps: no TAPS parameter on u_equalizer in {args.rtl}")
        print("0 passed, 1 failed")
        return 1

    rtl_taps = int(match.group(1))
    print(f"taps: {args.rtl} gives {rtl_taps}, the model {receiver.EQUALIZER_TAPS}")
    if rtl_taps != receiver.EQUALIZER_TAPS:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
