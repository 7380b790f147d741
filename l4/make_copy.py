#!/usr/bin/env python3
"""Copy of the design with the four-lane part's top.

The copy's top is renamed, in a file of that name, with the given estimator
lanes as its default, so that synthesis, the bench and sign-off take the
part as a top of its own without a parameter override, and its cells keep
the eight-lane part's instance names.
"""
import argparse
import json
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--design", action="append", default=[], help="design description to copy (repeatable)")
    parser.add_argument("--top", required=True, help="new name of the top module in the copy")
    parser.add_argument("--lanes", type=int, required=True, help="estimator lanes of the renamed top")
    args = parser.parse_args()

    out = args.out.rstrip("/")
    if os.path.isabs(out):
        sys.exit("make_copy.py: --out must be relative to the project root")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(out, folder))
    rename_top(out, args.top, args.lanes)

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


def rename_top(out, top, lanes):
    source = os.path.join(out, "rtl", "neston_iqc.v")
    with open(source) as stream:
        text = stream.read()
    edits = [(r"^module neston_iqc #\($", f"module {top} #("),
             (r"^    parameter EST_LANES = 8$", f"    parameter EST_LANES = {lanes}")]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"make_copy.py: {source} has {count} lines matching {pattern!r}, expected one")
    os.remove(source)
    with open(os.path.join(out, "rtl", f"{top}.v"), "w") as stream:
        stream.write(text)
    print(f"make_copy.py: top {top} with {lanes} estimator lanes")


if __name__ == "__main__":
    main()
