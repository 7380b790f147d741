#!/usr/bin/env python3
"""No new signal wire on M1: every M1 wire or patch of the fixed layout's
signal routing is one of the base's.

Shapes are compared by their text in the DEF's NETS section, coordinates
included, whatever net they belong to. A via down to M1 lands on a cell's
pin, which a fix must reach as any router does, so new vias are counted
and reported but are no fault. Exits 1 on a new wire or patch, 2 when a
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
    if not base:
        print("check_m1: the base has no M1 shape, so nothing was compared")
        sys.exit(2)
    via = re.compile(r"^\( -?\d+ -?\d+ \) VIA\w+$")
    new = sorted(fixed - base)
    new_wires = [shape for shape in new if not via.match(shape)]
    gone = len(base - fixed)
    wires = len([shape for shape in fixed if not via.match(shape)])
    detail = f"{len(new) - len(new_wires)} new vias down to pins, {gone} of the base's M1 shapes gone"
    if new_wires:
        print(f"FAIL  m1_wires  {len(new_wires)} new signal wires or patches on M1 ({detail}): {new_wires[:3]}")
        sys.exit(1)
    print(f"pass  m1_wires  {wires} signal wires or patches on M1, none new ({detail})")


if __name__ == "__main__":
    main()
