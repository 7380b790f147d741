#!/usr/bin/env python3
"""Patched copy of the locked design for the metal-only fix.

Copies rtl/ and tb/ into the copy's folder, applies the RTL and bench patches
with patch -p1, and writes the copy's design description (the given one,
with its RTL and bench paths moved into the copy). The locked files are not
touched. Exits non-zero if a patch does not apply cleanly.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--design", action="append", default=[], help="design description to copy (repeatable)")
    args = parser.parse_args()

    out = args.out.rstrip("/")
    if os.path.isabs(out):
        sys.exit("make_copy.py: --out must be relative to the project root")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(out, folder))

    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-s", "-d", out],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0 or result.stdout.strip():
            sys.exit(f"make_copy.py: {patch} does not apply cleanly:\n{result.stdout}{result.stderr}")
        print(f"make_copy.py: applied {patch}")

    for description in args.design or ["design.json"]:
        with open(description) as stream:
            design = json.load(stream)

        def moved(path):
            if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
                return f"{out}/{path}"
            return path

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
        for path in design["files"] + design["bench"]["files"]:
            if not os.path.isfile(path):
                sys.exit(f"make_copy.py: {path} is missing from the copy")
        target = os.path.join(out, os.path.basename(description))
        with open(target, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print(f"make_copy.py: {target} with {len(design['bench']['plusargs'])} bench runs")

if __name__ == "__main__":
    main()
