#!/usr/bin/env python3
# Changed-module mutant configuration

import argparse
import json
import re
import sys
from pathlib import Path

PATCHED_FILE = re.compile(r"^\+\+\+ b/(\S+)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(", re.MULTILINE | re.DOTALL)


def patched_files(patches):
    names = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            match = PATCHED_FILE.match(line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--design", required=True, help="design file whose RTL the configuration judges")
    parser.add_argument("--source", required=True, help="folder that the patches were applied in")
    parser.add_argument("--out", required=True, help="configuration copy to write")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    changed = patched_files(args.patches)
    if not changed:
        sys.exit("mutant keep: the patches change no file")
    print(f"mutant keep: {len(changed)} files changed by {len(args.patches)} patch(es)")

    # Sort the design's files into changed and unchanged
    source = Path(args.source).resolve()
    design = json.loads(Path(args.design).read_text())
    files = design["files"]
    top = design["top"]
    seen = set()
    unchanged = {}
    children = {}
    for name in files:
        path = Path(name).resolve()
        try:
            relative = path.relative_to(source).as_posix()
        except ValueError:
            sys.exit(f"mutant keep: {name} is not in {args.source}")
        seen.add(relative)
        text = path.read_text()
        modules = MODULE.findall(text)
        if not modules and not PACKAGE.search(text):
            sys.exit(f"mutant keep: {name} holds neither a module nor a package")
        if len(modules) > 1:
            sys.exit(f"mutant keep: {name} holds {len(modules)} modules")
        if not modules:
            continue
        children[modules[0]] = set(INSTANCE.findall(text))
        if relative in changed:
            print(f"mutant keep: {relative} changed, module {modules[0]} drawn from")
        else:
            unchanged[modules[0]] = relative

    # Keep each unchanged module that a drawn module instantiates
    # A module whose every instance sits inside kept modules is cut out with
    # them, and the sign-off fails a keep entry that matches no instance.
    kept = []
    for module, relative in unchanged.items():
        # Keeping an unchanged top would keep every module, so its own logic stays in the draw
        if module == top:
            print(f"mutant keep: {relative} unchanged, top module {module} not kept, its own logic drawn from")
            continue
        parents = sorted(parent for parent, used in children.items() if module in used)
        drawn = [parent for parent in parents if parent not in unchanged or parent == top]
        if drawn:
            kept.append((module, relative))
            print(f"mutant keep: {relative} unchanged, module {module} kept (in {', '.join(drawn)})")
        elif parents:
            print(f"mutant keep: {relative} unchanged, module {module} inside kept {', '.join(parents)}")
        else:
            sys.exit(f"mutant keep: module {module} of {relative} is instantiated nowhere")

    # A patched file outside the design would leave its module unjudged
    missing = sorted(changed - seen)
    if missing:
        sys.exit(f"mutant keep: patched files not in the design: {', '.join(missing)}")
    if not kept:
        sys.exit("mutant keep: every module is changed, so nothing is kept")

    # Write the copy with one keep entry per unchanged module
    lines = [Path(args.config).read_text().rstrip("\n"), ""]
    lines.append("# Modules that the power patch leaves unchanged")
    for module, relative in kept:
        lines += [
            "",
            "[[mutants.keep]]",
            f'module = "{module}"',
            f'reason = "the power patch leaves {relative} unchanged, so its mutants belong to release 1.2\'s draw"',
        ]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"mutant keep: {len(kept)} modules kept, written to {args.out}")


if __name__ == "__main__":
    main()
