#!/usr/bin/env python3
# ==== eco_source.py: patched copy of the sources for an ECO ==================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--design", required=True, help="design.json of the copy, written with paths into it")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    source = Path(args.out)
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            shutil.copy2(name, source / name)

    # A patch that does not apply exactly stops the copy
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F0", "-d", str(source),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(f"eco_source: {patch} does not apply exactly", file=sys.stderr)
            print(result.stderr, file=sys.stderr)
            sys.exit(1)

    # The copy's design.json names its files from the project's root
    prefix = str(source) + "/"
    design = json.loads((source / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc") or []]
    bench["data"] = [prefix + name for name in bench.get("data") or []]
    bench["plusargs"] = [f"{plusarg} +cases={prefix}tests/cases" for plusarg in bench["plusargs"]]
    if design.get("model"):
        design["model"] = prefix + design["model"]
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {source}")


if __name__ == "__main__":
    main()
