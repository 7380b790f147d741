#!/usr/bin/env python3
"""A copy of a DEF with one signal via down to M1 added, for the M1 check's
negative test: the first routed net gains a VIA12 one track east of its
first M1 via."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
match = re.search(r"NEW M1 \( (\d+) (\d+) \) (VIA\w+)", text[text.index("\nNETS "):])
if not match:
    sys.exit("add_via.py: no M1 via to copy")
x, y, via = int(match.group(1)), int(match.group(2)), match.group(3)
offset = text.index("\nNETS ") + match.end()
text = text[:offset] + f"\n      NEW M1 ( {x + 54} {y} ) {via}" + text[offset:]
with open(target, "w") as stream:
    stream.write(text)
print(f"add_via.py: {via} added at ( {x + 54} {y} )")
