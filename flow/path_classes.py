#!/usr/bin/env python3
"""Table of the worst paths by class, from the dumps of flow/path_classes.tcl."""

import json
import sys
from pathlib import Path

ANALYSES = ["setup_func_SS", "hold_func_FF", "setup_shift_SS", "hold_shift_FF"]
PATH_COUNT = 50
CLASS_ORDER = [
    "bin input", "bin output", "macro read", "macro write", "update arithmetic",
    "accumulator arithmetic", "clock-gate enable", "scan enable", "scan head", "scan tail",
    "scan link", "crossing", "register port", "reset",
]


class DumpError(Exception):
    pass


def read_json_documents(path):
    text = path.read_text()
    decoder = json.JSONDecoder()
    documents = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return documents
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise DumpError(f"{path}: {error}") from error
        documents.append(document)


def read_dump(work, name):
    table = work / f"{name}.tsv"
    details = work / f"{name}.json"
    for path in (table, details):
        if not path.is_file():
            raise DumpError(f"{path} is missing")
    dump = {"paths": [], "worst": [], "fails": {}}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "design" and len(fields) == 2:
                dump["design"] = fields[1]
            elif fields[0] == "analysis" and len(fields) == 5:
                dump["kind"], dump["mode"], dump["corner"] = fields[1:4]
                dump["endpoints"] = int(fields[4])
            elif fields[0] == "clocks" and len(fields) == 4:
                dump["clocks"], dump["generated"], dump["references"] = fields[1:]
            elif fields[0] == "path" and len(fields) == 6:
                dump["paths"].append({"rank": int(fields[1]), "slack": float(fields[2]),
                                      "class": fields[3], "start": fields[4], "end": fields[5]})
            elif fields[0] == "worst" and len(fields) == 8:
                dump["worst"].append({"class": fields[1], "count": int(fields[2]),
                                      "slack": float(fields[3]), "edge": float(fields[4]),
                                      "capture": float(fields[5]), "start": fields[6],
                                      "end": fields[7]})
            elif fields[0] == "fails" and len(fields) == 4:
                if fields[1] in dump["fails"]:
                    raise ValueError("class counted twice")
                dump["fails"][fields[1]] = (int(fields[2]), int(fields[3]))
            else:
                raise ValueError("unknown row")
        except ValueError as error:
            raise DumpError(f"{table}:{number}: cannot read '{line}' ({error})") from error

    for key in ("design", "kind", "clocks"):
        if key not in dump:
            raise DumpError(f"{table}: no {key} row")
    if [path["rank"] for path in dump["paths"]] != list(range(1, PATH_COUNT + 1)):
        raise DumpError(f"{table}: expected paths 1 to {PATH_COUNT}")
    listed = sum(row["count"] for row in dump["worst"])
    if listed != PATH_COUNT:
        raise DumpError(f"{table}: the classes hold {listed} of the {PATH_COUNT} paths")

    counted = sum(total for _, total in dump["fails"].values())
    if counted != dump["endpoints"]:
        raise DumpError(f"{table}: the classes count {counted} of the {dump['endpoints']} endpoints")
    if set(dump["fails"]) != {row["class"] for row in dump["worst"]}:
        raise DumpError(f"{table}: the counted classes differ from the classes with a worst path")
    for row in dump["worst"]:
        failing, total = dump["fails"][row["class"]]
        if (failing > 0) != (row["slack"] < 0) or failing > total:
            raise DumpError(f"{table}: class {row['class']} has {failing} failing of {total} "
                            f"endpoints at a worst slack of {row['slack']:.2f} ps")
        row["failing"], row["total"] = failing, total

    documents = read_json_documents(details)
    if len(documents) != len(dump["worst"]):
        raise DumpError(f"{details}: {len(documents)} paths for {len(dump['worst'])} classes")
    for row, document in zip(dump["worst"], documents):
        checks = document.get("checks", [])
        if len(checks) != 1:
            raise DumpError(f"{details}: {len(checks)} paths for class {row['class']}")
        row["path"] = checks[0]
        # The timer writes four significant digits in this format.
        slack = checks[0]["slack"] * 1e12
        if abs(slack - row["slack"]) > 0.01 + 0.0006 * abs(row["slack"]):
            raise DumpError(f"{details}: class {row['class']} reports {slack:.2f} ps, "
                            f"the endpoint list {row['slack']:.2f} ps")
    return dump


def ps(seconds):
    return seconds * 1e12


def breakdown(row, kind):
    """Split the worst path of a class into its clock, cell and wire parts, in ps."""
    path = row["path"]
    points = path["source_path"]
    clock_points = path.get("source_clock_path", [])
    launch = ps(clock_points[-1]["arrival"]) if clock_points else 0.0
    bounded = path["type"] == "path_delay"

    cells = wires = 0.0
    cell_count = 0
    hold_cells = 0.0
    stages = []
    start_delay = ps(points[0]["arrival"]) - launch
    stage = {"name": points[0]["pin"], "cell": 0.0 if "/" not in points[0]["pin"] else start_delay,
             "wire": 0.0, "length": 0.0}
    for before, after in zip(points, points[1:]):
        delay = ps(after["arrival"] - before["arrival"])
        if after.get("instance") and after.get("instance") == before.get("instance"):
            cells += delay
            cell_count += 1
            if after["instance"].startswith("hold"):
                hold_cells += delay
            stages.append(stage)
            stage = {"name": f"{after['instance']} ({after['cell']})", "cell": delay,
                     "wire": 0.0, "length": 0.0}
        else:
            wires += delay
            stage["wire"] += delay
            stage["length"] += 1e6 * (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"]))
    stages.append(stage)
    dominant = max(stages, key=lambda item: item["cell"] + item["wire"])

    required = ps(path["required_time"])
    margin = ps(path["margin"])
    crpr = ps(path["crpr"])
    if bounded:
        capture = None
        uncertainty = None
    else:
        capture = row["capture"]
        target = row["edge"] + capture
        # The format gives a hold time with its sign turned, as a margin.
        if kind == "setup":
            uncertainty = target + crpr - margin - required
        else:
            uncertainty = required - target - crpr + margin
            margin = 0.0 - margin
    return {
        "launch": None if bounded else launch, "start": start_delay,
        "cells": cells, "cell_count": cell_count, "hold_cells": hold_cells, "wires": wires,
        "capture": capture, "margin": margin, "uncertainty": uncertainty, "crpr": crpr,
        "bound": required + margin if bounded else None, "dominant": dominant,
    }


def value(number):
    return "-" if number is None else f"{number:.1f}"


def class_rank(row):
    name = row["class"]
    if name in CLASS_ORDER:
        return (0, CLASS_ORDER.index(name), 0.0)
    return (1, 0, row["slack"])


def section(dump, name):
    kind = dump["kind"]
    slacks = [path["slack"] for path in dump["paths"]]
    lines = [
        f"{kind}, {dump['mode']}, {dump['corner']} ({name})",
        "",
        f"{dump['endpoints']} timed endpoints. The {PATH_COUNT} worst, one path to each, "
        f"run from {slacks[0]:+.2f} to {slacks[-1]:+.2f} ps.",
        f"Clocks: {dump['clocks']}. Generated clocks: {dump['generated']}.",
        f"Port budgets count from the clock pin of {dump['references']}.",
        "",
        f"{'class':<34} {'in 50':>5} {'worst':>9} {'failing':>7} {'of':>7}  start > end",
    ]
    rows = sorted(dump["worst"], key=class_rank)
    for row in rows:
        lines.append(f"{row['class']:<34} {row['count']:>5} {row['slack']:>+9.2f} "
                     f"{row['failing']:>7} {row['total']:>7}  {row['start']} > {row['end']}")
    lines += [
        "",
        "Worst path of each class, ps: launch clock arrival, launch cell (clock to output, or the",
        "input delay with its driver at a port), data cells (how many, of which hold buffers) and",
        "wires, capture clock arrival, setup or hold time (the output delay at a port), uncertainty",
        "and reconvergence credit, then the stage with the most delay, as cell + wire over the wire's",
        "pin-to-pin length. A bounded path (set_max_delay without clock latency) shows its bound.",
        "The parts come from the timer's path listing, which has four significant digits.",
        "",
        f"{'class':<34} {'launch':>7} {'start':>7} {'cells':>7} {'n':>3} {'hold':>6} {'wires':>6} "
        f"{'capture':>7} {'check':>7} {'unc':>5} {'crpr':>5}  dominant stage",
    ]
    for row in rows:
        part = breakdown(row, kind)
        stage = part["dominant"]
        clock = value(part["capture"]) if part["bound"] is None else f"<{part['bound']:.0f}"
        lines.append(
            f"{row['class']:<34} {value(part['launch']):>7} {part['start']:>7.1f} "
            f"{part['cells']:>7.1f} {part['cell_count']:>3} {part['hold_cells']:>6.1f} "
            f"{part['wires']:>6.1f} {clock:>7} {part['margin']:>7.1f} "
            f"{value(part['uncertainty']):>5} {part['crpr']:>5.1f}  "
            f"{stage['name']} {stage['cell']:.1f} + {stage['wire']:.1f} over {stage['length']:.1f} um")
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: path_classes.py WORK_DIR REPORT", file=sys.stderr)
        return 2
    work = Path(sys.argv[1])
    report = Path(sys.argv[2])
    try:
        dumps = {name: read_dump(work, name) for name in ANALYSES}
        designs = sorted({dump["design"] for dump in dumps.values()})
        if len(designs) != 1:
            raise DumpError(f"{work}: the dumps come from {', '.join(designs)}")
        lines = [f"{designs[0]} worst paths by class, final layout, extracted parasitics "
                 "(one rules model for both corners)", ""]
        for name in ANALYSES:
            lines += section(dumps[name], name) + ["", ""]
    except (DumpError, KeyError, IndexError, TypeError) as error:
        print(f"path_classes: {error!r}" if not isinstance(error, DumpError)
              else f"path_classes: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines).rstrip() + "\n"
    report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
