"""Finish the block's abstract: supply pins at the feed points, obstructions on M1 to M7."""

import re
import sys
import tomllib

METALS = [f"M{number}" for number in range(1, 8)]
SUPPLIES = ("VDD", "VSS")
DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def to_micron(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return indent + "RECT  " + " ".join(to_micron(value) for value in rect) + " ;"


def subtract(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, low, hx1, high))
    if hx2 < x2:
        parts.append((hx2, low, x2, high))
    return parts


def read_abstract(path):
    """Header lines, pin blocks in order, obstruction rectangles by layer."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    header, pins, obstructions = [], [], {}
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        header.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if lines[index - 1].strip() == f"END {name}":
                break
            if index >= len(lines):
                sys.exit(f"power_pins: pin {name} has no end in {path}")
        pins.append((name, block))
    if index >= len(lines) or lines[index].strip() != "OBS":
        sys.exit(f"power_pins: no obstructions after the pins in {path}")
    index += 1
    layer = None
    while lines[index].strip() != "END":
        words = lines[index].split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            obstructions.setdefault(layer, []).append(tuple(to_dbu(word) for word in words[1:5]))
        else:
            sys.exit(f"power_pins: unexpected obstruction line '{lines[index]}' in {path}")
        index += 1
    trailer = lines[index:]
    return header, pins, obstructions, trailer


def strap_rects(block):
    rects = []
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(to_dbu(word) for word in words[1:5])))
    return rects


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_pins.py ABSTRACT.lef POWER_SOURCES.toml OUT.lef")
    abstract, sources_file, out = sys.argv[1:]
    header, pins, obstructions, trailer = read_abstract(abstract)
    with open(sources_file, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]

    # A square as wide as its strap at each feed point
    squares = {}
    for supply in SUPPLIES:
        block = dict(pins).get(supply)
        if block is None:
            sys.exit(f"power_pins: {abstract} has no pin {supply}")
        straps = strap_rects(block)
        for layer, x, y in sources[supply]:
            x, y = to_dbu(x), to_dbu(y)
            found = [rect for strap_layer, rect in straps
                     if strap_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(found) != 1:
                sys.exit(f"power_pins: feed point {supply} ({to_micron(x)}, {to_micron(y)}) lies on "
                         f"{len(found)} {layer} straps")
            left, _, right, _ = found[0]
            half = (right - left) // 2
            squares.setdefault(supply, []).append((layer, (left, y - half, right, y + half)))

    lines = list(header)
    for name, block in pins:
        if name not in SUPPLIES:
            lines.extend(block)
            continue
        lines.extend(line for line in block[:block.index("    PORT")])
        for layer, rect in squares[name]:
            lines += ["    PORT", f"      LAYER {layer} ;", rect_line(rect, "        "), "    END"]
        lines.append(f"  END {name}")

    # Obstructions on the metals only, with the supply squares kept clear
    dropped = sorted(layer for layer in obstructions if layer not in METALS)
    holes = [rect for placed in squares.values() for layer, rect in placed]
    lines.append("  OBS")
    for layer in METALS:
        rects = obstructions.get(layer, [])
        if layer == "M7":
            for hole in holes:
                rects = [part for rect in rects for part in subtract(rect, hole)]
        if not rects:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(rect, "     ") for rect in rects)
    lines.extend(trailer)

    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"power_pins: {len(holes)} supply pins at the feed points, obstructions on "
          f"{' '.join(layer for layer in METALS if layer in obstructions)}, left out {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
