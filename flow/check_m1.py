#!/usr/bin/env python3
"""No new signal shape on M1: every M1 shape of the fixed layout's signal
routing (vias down to M1 and any M1 wire or patch) is one of the base's.

Shapes are compared by their text in the DEF's NETS section, coordinates
included, whatever net they belong to. Exits 1 on a new shape, 2 when a
file cannot be read or holds no NETS section.
"""
import re
import sys

SHAPE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+M1\s+(.*?)(?=\s+NEW\s|\s*;|\s+\+\s)", re.S)


def m1_shapes(path):
    shapes = set()
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        print(f"check_m1: cannot read {path}: {error}")
        sys.exit(2)
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        print(f"check_m1: {path} has no NETS section")
        sys.exit(2)
    for statement in text[start.end():end].split(";"):
        for match in SHAPE.finditer(statement + " ;"):
            shapes.add(" ".join(match.group(1).split()))
    return shapes


def main():
    if len(sys.argv) != 3:
        print("usage: check_m1.py BASE.def FIXED.def")
        sys.exit(2)
    base = m1_shapes(sys.argv[1])
    fixed = m1_shapes(sys.argv[2])
    new = sorted(fixed - base)
    gone = len(base - fixed)
    if not base:
        print("check_m1: the base has no M1 shape, so nothing was compared")
        sys.exit(2)
    if new:
        print(f"FAIL  m1_shapes  {len(new)} new signal shapes on M1 ({gone} of the base's gone): {new[:3]}")
        sys.exit(1)
    print(f"pass  m1_shapes  {len(fixed)} signal shapes on M1, none new ({gone} of the base's {len(base)} gone)")


if __name__ == "__main__":
    main()
