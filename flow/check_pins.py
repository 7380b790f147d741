#!/usr/bin/env python3
"""Pins, die outline and feed points of a final layout held against the table of its part."""

import sys

from pin_table import EDGES, Unreadable, edge_order, read_def, read_feeds, read_table

failures = 0
# What the table holds, as the verdicts name it
reference = "release 1.2"


def verdict(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name}  {detail}")
    if not ok:
        failures += 1


def read(name, reader, path):
    try:
        return reader(path)
    except OSError as error:
        verdict(name, False, f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        verdict(name, False, f"cannot read {path}: not a text file")
    except Unreadable as error:
        verdict(name, False, f"cannot read {error}")
    return None


def listed(names, limit=4):
    names = sorted(names)
    if not names:
        return "none"
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def point_text(point):
    layer, x, y = point
    return f"{layer}@{x:.3f},{y:.3f}"


def shapes_text(pin):
    if pin is None:
        return "no pin"
    text = ", ".join(f"{layer} ({' '.join(map(str, rect))})" for layer, rect in pin["shapes"][:2])
    if len(pin["shapes"]) > 2:
        text += f" and {len(pin['shapes']) - 2} more shapes"
    return f"{text} {pin['status']}"


def check_layout(table, layout):
    units, die, pins, order, feeds = table
    def_units, def_die, def_pins = layout

    # Outline
    ok = (def_units, def_die) == (units, die)
    outline = " ".join(f"({x} {y})" for x, y in def_die)
    detail = f"die {outline} at {def_units} DBU/um"
    if not ok:
        detail += f", {reference} has {' '.join(f'({x} {y})' for x, y in die)} at {units} DBU/um"
    verdict("outline", ok, detail)

    # Names, directions and uses
    missing = set(pins) - set(def_pins)
    extra = set(def_pins) - set(pins)
    changed = {name for name in set(pins) & set(def_pins)
               if (def_pins[name]["direction"], def_pins[name]["use"]) != (pins[name]["direction"], pins[name]["use"])}
    detail = f"{len(def_pins)} pins, {reference} has {len(pins)}"
    for label, names in (("missing", missing), ("extra", extra), ("other direction or use", changed)):
        if names:
            detail += f", {label}: {listed(names)}"
    verdict("pins", not (missing or extra or changed), detail)

    # Layers, rectangles and placement status
    moved = sorted(name for name in pins if def_pins.get(name) is None
                   or (def_pins[name]["shapes"], def_pins[name]["status"]) != (pins[name]["shapes"], pins[name]["status"]))
    detail = f"{len(pins) - len(moved)} of {len(pins)} pins on {reference}'s layers and rectangles"
    if moved:
        first = moved[0]
        detail += (f", differing: {listed(moved)}; {first} has {shapes_text(def_pins.get(first))}"
                   f" where {reference} has {shapes_text(pins[first])}")
    verdict("pin_shapes", not moved, detail)

    # Order along each edge
    def_order = edge_order(def_die, def_pins)
    for edge in EDGES:
        names, def_names = order.get(edge, []), def_order.get(edge, [])
        if not names and not def_names:
            continue
        if names == def_names:
            verdict("pin_order", True, f"{edge}: {len(names)} pins in {reference}'s order, {names[0]} to {names[-1]}")
            continue
        rank = next((index for index, (have, want) in enumerate(zip(def_names, names)) if have != want),
                    min(len(names), len(def_names)))
        have = def_names[rank] if rank < len(def_names) else "no pin"
        want = names[rank] if rank < len(names) else "no pin"
        verdict("pin_order", False, f"{edge}: {len(def_names)} pins, {reference} has {len(names)}; "
                f"rank {rank + 1} is {have} where {reference} has {want}")


def check_feeds(table, layout, def_feeds):
    units, die, pins, order, feeds = table
    def_units, def_die, def_pins = layout

    # The points of the feed file, each on a shape of its own supply pin
    faults = []
    for net in sorted(set(feeds) | set(def_feeds)):
        points, def_points = feeds.get(net, []), def_feeds.get(net, [])
        moved = [point for point in def_points if point not in points]
        gone = [point for point in points if point not in def_points]
        if moved or gone:
            faults.append(f"{net} not in {reference}: {listed(map(point_text, moved), 2)}, "
                          f"{reference}'s not in the file: {listed(map(point_text, gone), 2)}")
        shapes = def_pins.get(net, {"shapes": []})["shapes"]
        off = [(layer, x, y) for layer, x, y in def_points
               if not any(layer == shape_layer and x1 <= round(x * def_units) <= x2 and y1 <= round(y * def_units) <= y2
                          for shape_layer, (x1, y1, x2, y2) in shapes)]
        if off:
            faults.append(f"{net} {len(off)} points off the pin's shapes ({listed(map(point_text, off), 2)})")
    counts = " and ".join(f"{net} {len(points)}" for net, points in sorted(def_feeds.items()))
    verdict("feed_points", not faults, "; ".join(faults)
            or f"{counts} points as in {reference}, each on a shape of its supply pin")


def main():
    global reference
    arguments = sys.argv[1:]
    if arguments[:1] == ["--reference"] and len(arguments) > 1:
        reference = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        verdict("usage", False, "check_pins.py [--reference NAME] TABLE.tsv FINAL.def FEEDS.toml")
        return 1
    table_path, def_path, feeds_path = arguments
    table = read("table", read_table, table_path)
    layout = read("def", read_def, def_path)
    def_feeds = read("feeds", read_feeds, feeds_path)
    if table and layout:
        check_layout(table, layout)
        if def_feeds:
            check_feeds(table, layout, def_feeds)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
