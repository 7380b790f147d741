#!/usr/bin/env python3
"""Run-time copies of the cell libraries that hold only the spare gates.

The fix's logic is mapped onto the kinds of spare gate that the base
layout offers, so synthesis gets libraries without any other cell. Each
input Liberty file is copied with its header and the cell groups named in
the spare plan (flow/spare_plan.tcl, gates only: flops and ties are placed
by the fix stage itself). A file with none of them is left out. The copies
go to a build folder and are never committed.
"""
import argparse
import gzip
import os
import re
import sys


def plan_masters(path):
    with open(path) as stream:
        text = stream.read()
    block = re.search(r"set spare_masters \{(.*?)\}", text, re.S)
    if not block:
        sys.exit(f"spare_lib.py: no spare_masters in {path}")
    words = block.group(1).split()
    masters = dict(zip(words[0::2], words[1::2]))
    return {master for kind, master in masters.items() if kind != "flop"}


def cell_groups(text):
    """(name, start, end) of each top-level cell group."""
    groups = []
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit(f"spare_lib.py: unbalanced cell {match.group(1)}")
        groups.append((match.group(1), match.start(), index))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--extra", action="append", default=[],
                        help="a further cell that synthesis needs to run (the fix may not use it)")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    wanted = plan_masters(args.plan) | set(args.extra)
    found = set()
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        groups = cell_groups(text)
        kept = [group for group in groups if group[0] in wanted]
        if not kept:
            continue
        header = text[:groups[0][1]]
        tail = text[groups[-1][2]:]
        body = "".join(text[start:end] for _, start, end in kept)
        name = os.path.basename(path).replace(".gz", "")
        with open(os.path.join(args.out, "spare_" + name), "w") as stream:
            stream.write(header + body + tail)
        found.update(group[0] for group in kept)
        print(f"spare_lib.py: {name}: {', '.join(group[0] for group in kept)}")
    missing = sorted(wanted - found)
    if missing:
        sys.exit("spare_lib.py: no library holds " + ", ".join(missing))


if __name__ == "__main__":
    main()
