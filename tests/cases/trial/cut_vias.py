#!/usr/bin/env python3
"""Copy of a routed DEF whose first net of the fix loses its vias down to M1."""
import sys

source, target = sys.argv[1:3]
target_net = None
current = None
cut = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            current = words[1]
            if target_net is None and current.startswith("fix_n"):
                target_net = current
        if current == target_net and "VIA12" in words:
            cut += 1
            continue
        out.write(line)
if not cut:
    sys.exit("cut_vias.py: no via to M1 cut")
print(f"cut_vias.py: {cut} vias to M1 cut from {target_net}")
