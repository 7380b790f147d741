#!/usr/bin/env python3
"""A copy of a DEF with one signal wire on M1 added, for the M1 check's
negative test: the first routed net that has a via down to M1 gains a
0.2 um M1 wire from that via."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
start = text.index("\nNETS ")
match = re.search(r"NEW M1 \( (\d+) (\d+) \) (VIA\w+)", text[start:])
if not match:
    sys.exit("add_wire.py: no M1 via to start from")
x, y = int(match.group(1)), int(match.group(2))
offset = start + match.end()
text = text[:offset] + f"\n      NEW M1 ( {x} {y} ) ( {x + 200} * )" + text[offset:]
with open(target, "w") as stream:
    stream.write(text)
print(f"add_wire.py: M1 wire added from ( {x} {y} )")
