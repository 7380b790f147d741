#!/usr/bin/env python3
"""Pins, die outline and feed points of a final layout as a table that later layouts must match."""

import hashlib
import re
import sys
import tomllib

# Pin shapes turn about the pin's placement point as OpenDB turns them
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x)}
EDGES = ("west", "south", "east", "north")
SHAPE_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    """Units, die outline and {name: pin} of a DEF, read up to the end of its PINS section."""
    units = die = declared = None
    tokens = []
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if inside:
                if line.split()[:2] == ["END", "PINS"]:
                    break
                tokens += [(token, number) for token in re.findall(r"[();]|[^\s();]+", line)]
            elif line.startswith("UNITS"):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed line")
                units = int(match.group(1))
            elif line.startswith("DIEAREA"):
                match = re.fullmatch(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed line")
                values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                die = list(zip(values[0::2], values[1::2]))
            elif line.startswith("PINS"):
                match = re.fullmatch(r"PINS (\d+) ;", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed line")
                declared = int(match.group(1))
                inside = True
        else:
            raise Unreadable(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or no DIEAREA before the pins")
    pins = parse_pins(tokens, path)
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS {declared} but {len(pins)} pins read")
    return units, die, pins


def parse_pins(tokens, path):
    pins = {}
    at = 0

    def fail(message):
        raise Unreadable(f"{path}:{tokens[min(at, len(tokens) - 1)][1]}: {message}")

    def take():
        nonlocal at
        if at >= len(tokens):
            fail("the PINS section ends inside a pin")
        at += 1
        return tokens[at - 1][0]

    def point():
        opening, x, y, closing = take(), take(), take(), take()
        if opening != "(" or closing != ")" or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
            fail(f"expected a point, found '{opening} {x} {y} {closing}'")
        return int(x), int(y)

    while at < len(tokens):
        if take() != "-":
            fail("expected '-' at the start of a pin")
        name = take()
        pin = {"direction": "-", "use": "-"}
        ports = []
        while (word := take()) != ";":
            if word == "-":
                fail(f"pin {name} does not end with ';'")
            if word != "+":
                fail(f"pin {name}: unparsed '{word}'")
            key = take()
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = take()
            elif key == "NET":
                take()
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                ports.append({"shapes": [], "place": None})
            elif key in ("LAYER", "FIXED", "PLACED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                if key == "LAYER":
                    layer = take()
                    while at + 1 < len(tokens) and tokens[at][0] == "+" and tokens[at + 1][0] in SHAPE_OPTIONS:
                        at += 3
                    ports[-1]["shapes"].append((layer, point() + point()))
                else:
                    ports[-1]["place"] = (key, point(), take())
            else:
                fail(f"pin {name}: cannot read '+ {key}'")

        if name in pins:
            fail(f"pin {name} appears twice")
        if not ports or not all(port["shapes"] for port in ports):
            fail(f"pin {name} has no shape")
        if not all(port["place"] for port in ports):
            fail(f"pin {name} has no placement")
        shapes = []
        for port in ports:
            status, (x, y), orient = port["place"]
            if orient not in ORIENTS:
                fail(f"pin {name}: unknown orientation {orient}")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                (ax, ay), (bx, by) = ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)
                shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pin["status"] = "/".join(sorted({port["place"][0] for port in ports}))
        pin["shapes"] = sorted(shapes)
        pins[name] = pin
    return pins


def edge_order(die, pins):
    """{edge: names from the south or west end} of the pins that touch exactly one side of the die."""
    left, right = min(x for x, y in die), max(x for x, y in die)
    bottom, top = min(y for x, y in die), max(y for x, y in die)
    order = {}
    for name, pin in pins.items():
        sides = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            sides.update(side for side, touches in zip(EDGES, (x1 <= left, y1 <= bottom, x2 >= right, y2 >= top))
                         if touches)
        if len(sides) == 1:
            order.setdefault(sides.pop(), []).append(name)
    for edge, names in order.items():
        along = 1 if edge in ("west", "east") else 0
        names.sort(key=lambda name: (min(rect[along] for layer, rect in pins[name]["shapes"]), name))
    return order


def read_feeds(path):
    """{net: sorted [(layer, x, y)]} of the feed file, in microns."""
    with open(path, "rb") as stream:
        try:
            sources = tomllib.load(stream)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            raise Unreadable(f"{path}: no [power] sources ({error})")
    if not isinstance(sources, dict) or not sources:
        raise Unreadable(f"{path}: no feed points")
    feeds = {}
    for net, points in sources.items():
        if not isinstance(points, list) or not points:
            raise Unreadable(f"{path}: sources.{net} is not a list of points")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                raise Unreadable(f"{path}: sources.{net} holds {point!r}, not [layer, x, y]")
        feeds[net] = sorted((layer, float(x), float(y)) for layer, x, y in points)
    return feeds


def read_table(path):
    """Units, die, pins, edge orders and feed points of a table that write_table wrote."""
    units = die = None
    pins, ranks, feeds = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "units" and len(fields) == 2:
                    units = int(fields[1])
                elif fields[0] == "die" and len(fields) >= 5 and len(fields) % 2 == 1:
                    values = [int(value) for value in fields[1:]]
                    die = list(zip(values[0::2], values[1::2]))
                elif fields[0] == "pin" and len(fields) == 10:
                    name, direction, use, layer = fields[1:5]
                    pin = pins.setdefault(name, {"direction": direction, "use": use, "status": fields[9], "shapes": []})
                    if (pin["direction"], pin["use"], pin["status"]) != (direction, use, fields[9]):
                        raise ValueError
                    pin["shapes"].append((layer, tuple(int(value) for value in fields[5:9])))
                elif fields[0] == "edge" and len(fields) == 4 and fields[1] in EDGES:
                    ranks.setdefault(fields[1], []).append((int(fields[2]), fields[3]))
                elif fields[0] == "feed" and len(fields) == 5:
                    feeds.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line")
    if units is None or die is None or not pins or not ranks or not feeds:
        raise Unreadable(f"{path}: no units, die, pins, edges or feed points")
    order = {}
    for edge, entries in ranks.items():
        entries.sort()
        if [rank for rank, name in entries] != list(range(1, len(entries) + 1)):
            raise Unreadable(f"{path}: the ranks on the {edge} edge do not run from 1 without a gap")
        order[edge] = [name for rank, name in entries]
    for pin in pins.values():
        pin["shapes"].sort()
    return units, die, pins, order, {net: sorted(points) for net, points in feeds.items()}


def write_table(def_path, feeds_path, table_path, note=None):
    units, die, pins = read_def(def_path)
    feeds = read_feeds(feeds_path)
    lines = [
        "# Pins, die outline and feed points of a final layout. Generated by flow/pin_table.py, do not edit.",
        f"# command: python3 flow/pin_table.py {def_path} {feeds_path} {table_path}" + (f" ({note})" if note else ""),
        f"# def_sha256: {sha256(def_path)}",
        "# Rows: units DBU_PER_UM; die X Y ... (outline points); pin NAME DIRECTION USE LAYER X1 Y1 X2 Y2 STATUS",
        "# (one row a shape, absolute DBU); edge EDGE RANK NAME (rank 1 at the south or west end);",
        "# feed NET LAYER X Y (um, as in the feed file)",
        f"units\t{units}",
        "die\t" + "\t".join(f"{x}\t{y}" for x, y in die),
    ]
    for name in sorted(pins):
        pin = pins[name]
        for layer, rect in pin["shapes"]:
            lines.append("\t".join(["pin", name, pin["direction"], pin["use"], layer, *map(str, rect), pin["status"]]))
    order = edge_order(die, pins)
    for edge in EDGES:
        lines += [f"edge\t{edge}\t{rank}\t{name}" for rank, name in enumerate(order.get(edge, []), 1)]
    for net in sorted(feeds):
        lines += [f"feed\t{net}\t{layer}\t{x!r}\t{y!r}" for layer, x, y in feeds[net]]
    with open(table_path, "w", newline="\n") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(pins), {edge: len(names) for edge, names in order.items()}


def main():
    arguments = sys.argv[1:]
    note = None
    if len(arguments) == 5 and arguments[3] == "--note":
        note = arguments.pop()
        arguments.pop()
    if len(arguments) != 3:
        sys.exit("usage: pin_table.py FINAL.def FEEDS.toml TABLE.tsv [--note TEXT]")
    try:
        count, edges = write_table(*arguments, note)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        sys.exit(f"pin_table: {error}")
    print(f"pin_table: {count} pins, " + ", ".join(f"{count} {edge}" for edge, count in edges.items())
          + f" on an edge, into {arguments[2]}")


if __name__ == "__main__":
    main()
