#!/usr/bin/env python3
"""Copies of a final DEF with a pin moved or two pins swapped, or of a feed file with a point moved."""

import re
import sys

PLACEMENT = re.compile(r"(\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \) \w+)")
POINT = re.compile(r'\[\s*"(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\]')


def pin_lines(path):
    """{pin: (line number, placement match)} of the PINS section."""
    places = {}
    name = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("END PINS"):
                break
            head = re.match(r"\s*- (\S+) \+ NET ", line)
            if head:
                name = head.group(1)
            match = PLACEMENT.search(line)
            if match and name:
                places[name] = (number, match)
    return places


def placed_at(match, x, y):
    return f"{match.group(1)}{x} {y}{match.group(4)}"


def copy_with(path, out, changes):
    with open(path) as source, open(out, "w") as target:
        for number, line in enumerate(source, 1):
            if number in changes:
                line = PLACEMENT.sub(lambda match: changes[number], line, count=1)
            target.write(line)


USAGE = ("usage: spoil.py move DEF OUT PIN DX DY | swap DEF OUT PIN PIN | feed TOML OUT NET INDEX DX DY\n"
         "(DEF moves in DBU, feed moves in um)")


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    mode, path, out, *rest = sys.argv[1:]
    if mode == "move" and len(rest) == 3:
        name, dx, dy = rest[0], int(rest[1]), int(rest[2])
        places = pin_lines(path)
        if name not in places:
            sys.exit(f"spoil: no placed pin {name} in {path}")
        number, match = places[name]
        copy_with(path, out, {number: placed_at(match, int(match.group(2)) + dx, int(match.group(3)) + dy)})
    elif mode == "swap" and len(rest) == 2:
        places = pin_lines(path)
        missing = [name for name in rest if name not in places]
        if missing:
            sys.exit(f"spoil: no placed pin {' '.join(missing)} in {path}")
        (first_line, first), (second_line, second) = places[rest[0]], places[rest[1]]
        copy_with(path, out, {first_line: placed_at(first, second.group(2), second.group(3)),
                              second_line: placed_at(second, first.group(2), first.group(3))})
    elif mode == "feed" and len(rest) == 4:
        net, index, dx, dy = rest[0], int(rest[1]), float(rest[2]), float(rest[3])
        with open(path) as stream:
            lines = stream.readlines()
        for number, line in enumerate(lines):
            if re.match(rf"\s*sources\.{net}\s*=", line):
                points = list(POINT.finditer(line))
                if index >= len(points):
                    sys.exit(f"spoil: {net} has {len(points)} feed points in {path}")
                point = points[index]
                moved = f'["{point.group(1)}", {float(point.group(2)) + dx:.3f}, {float(point.group(3)) + dy:.3f}]'
                lines[number] = line[:point.start()] + moved + line[point.end():]
                break
        else:
            sys.exit(f"spoil: no sources.{net} in {path}")
        with open(out, "w") as stream:
            stream.writelines(lines)
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
