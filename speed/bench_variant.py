#!/usr/bin/env python3
# Sign-off configuration with another choice of testbench runs or files

import argparse
import json
import re
import sys
from pathlib import Path

DESIGN_LINE = re.compile(r'^design\s*=\s*"([^"]+)"\s*$', re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--without", action="append", default=[], metavar="RUN",
                        help="plusargs of a run to leave out, as the design file has them")
    parser.add_argument("--only-run", metavar="RUN", help="plusargs of the one run to keep")
    parser.add_argument("--add-file", action="append", default=[], metavar="FILE",
                        help="testbench file to build after the design file's own")
    parser.add_argument("--source", metavar="FROM=TO",
                        help="build the design and bench from another source folder")
    parser.add_argument("--name", required=True,
                        help="name of the copy, which keeps the original's open items from applying to it")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    config_text = Path(args.config).read_text()
    match = DESIGN_LINE.search(config_text)
    if not match:
        sys.exit(f"bench variant: no design line in {args.config}")
    design = json.loads(Path(match.group(1)).read_text())
    runs = design["bench"]["plusargs"]
    for run in args.without + ([args.only_run] if args.only_run else []):
        if runs.count(run) != 1:
            sys.exit(f"bench variant: {run} is not exactly one run of {match.group(1)}")
    kept = [run for run in runs if run not in args.without]
    if args.only_run:
        kept = [args.only_run]
    for name in args.add_file:
        if not Path(name).is_file():
            sys.exit(f"bench variant: no file {name}")

    # Take every file from the other source folder
    if args.source:
        before, _, after = args.source.partition("=")
        if not before or not after or not Path(after).is_dir():
            sys.exit(f"bench variant: --source {args.source} names no folder to build from")
        text = json.dumps(design)
        if before not in text:
            sys.exit(f"bench variant: {match.group(1)} names nothing in {before}")
        design = json.loads(text.replace(before, after))

    # Write the design file and the configuration that names it
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design["bench"]["plusargs"] = kept
    design["bench"]["files"] = design["bench"]["files"] + args.add_file
    design_copy = out / Path(match.group(1)).name
    design_copy.write_text(json.dumps(design, indent=2) + "\n")
    config_copy = out / f"{args.name}.toml"
    config_copy.write_text(DESIGN_LINE.sub(f'design = "{design_copy}"', config_text, count=1))
    print(f"bench variant: {config_copy} runs {len(kept)} of {len(runs)} runs"
          + (f", with {' '.join(args.add_file)}" if args.add_file else "")
          + (f", from {args.source.partition('=')[2]}" if args.source else ""))


if __name__ == "__main__":
    main()
