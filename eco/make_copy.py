#!/usr/bin/env python3
"""Patched copy of the frozen design for the ECO.

Copies rtl/ and tb/ into the copy's folder, applies the RTL and bench patches
with patch -p1, and writes the copy's design description: the project's
design.json with its RTL and bench paths moved into the copy and the bench
runs of eco/bench_runs.txt added after the frozen ones. The frozen files are
not touched. Exits non-zero if a patch does not apply cleanly.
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
    parser.add_argument("--runs", required=True, help="bench runs to add, one plusargs line each")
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

    with open("design.json") as stream:
        design = json.load(stream)

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
            return f"{out}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    runs = []
    with open(args.runs) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                runs.append(line)
    for run in runs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"make_copy.py: run '{run}' is already a frozen run")
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + runs
    if len(design["bench"]["plusargs"]) > 12:
        sys.exit(f"make_copy.py: {len(design['bench']['plusargs'])} bench runs, the bench may have 12")
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"make_copy.py: {path} is missing from the copy")
    with open(os.path.join(out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"make_copy.py: {out}/design.json with {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
