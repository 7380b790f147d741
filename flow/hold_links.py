#!/usr/bin/env python3
"""Table of hold buffers by link class, from the dump of flow/hold_links.tcl."""

import argparse
import collections
import re
import sys

CLASSES = ["scan link in one domain", "scan link across domains", "functional path"]
SCAN_CLASSES = CLASSES[:2]


class DumpError(Exception):
    pass


def read_dump(path):
    header = {}
    buffers = []
    links = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("database", "hold_buffers", "scan_links") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "buffer" and len(fields) == 8 and fields[7].isdigit():
                buffers.append(dict(zip(["name", "class", "source", "source_domain", "sink", "sink_domain"], fields[1:7])))
            elif kind == "link" and len(fields) == 9 and fields[6].isdigit() and fields[7].isdigit() \
                    and (fields[8] == "-" or re.fullmatch(r"\d+\.\d+", fields[8])):
                links.append(dict(zip(["sink", "class", "source", "source_domain", "sink_domain"], fields[1:6]),
                                  buffers=int(fields[6]), hold=int(fields[7]),
                                  length=None if fields[8] == "-" else float(fields[8])))
            else:
                raise DumpError(f"{path}:{number}: cannot parse '{line.rstrip()}'")

    for key in ("database", "hold_buffers", "scan_links"):
        if key not in header:
            raise DumpError(f"{path}: no {key} line")
    for key, rows in (("hold_buffers", buffers), ("scan_links", links)):
        if not header[key].isdigit() or int(header[key]) != len(rows):
            raise DumpError(f"{path}: {key} gives {header[key]}, the dump has {len(rows)} rows")
    for row in buffers + links:
        if row["class"] not in CLASSES and not row["class"].startswith("other: "):
            raise DumpError(f"{path}: unknown class '{row['class']}' of {row.get('name', row['sink'])}")
    return header, buffers, links


def domain(text):
    """A gated domain is named by its gate alone, an ungated one with its clock."""
    gate, clock = text.rsplit(" ", 1)
    return f"{gate} {clock}" if gate == "ungated" else gate


def table(header, buffers, links, pairs):
    lines = [f"Hold buffers by link, {header['database']}", ""]
    counts = collections.Counter(row["class"] for row in buffers)
    total = len(buffers)
    width = max([len(name) for name in counts] + [len(name) for name in CLASSES] + [24])
    lines.append(f"{'class':<{width}}  {'buffers':>7}  {'share':>6}")
    for name in CLASSES + sorted(name for name in counts if name not in CLASSES):
        share = 100.0 * counts[name] / total if total else 0.0
        lines.append(f"{name:<{width}}  {counts[name]:>7}  {share:>5.1f}%")
    on_scan = sum(counts[name] for name in SCAN_CLASSES)
    lines.append(f"{'scan links together':<{width}}  {on_scan:>7}  {100.0 * on_scan / total if total else 0.0:>5.1f}%")
    lines.append(f"{'total':<{width}}  {total:>7}")

    lines += ["", f"Scan links (SI pins) by class, {len(links)} in all", ""]
    lines.append(f"{'class':<{width}}  {'links':>7}  {'buffered':>8}  {'hold buffers':>12}  {'flop to flop um':>15}")
    link_counts = collections.Counter(row["class"] for row in links)
    for name in SCAN_CLASSES + sorted(name for name in link_counts if name not in SCAN_CLASSES):
        rows = [row for row in links if row["class"] == name]
        buffered = sum(1 for row in rows if row["hold"])
        hold = sum(row["hold"] for row in rows)
        measured = [row["length"] for row in rows if row["length"] is not None]
        length = f"{sum(measured):,.0f}" if measured else "-"
        lines.append(f"{name:<{width}}  {len(rows):>7}  {buffered:>8}  {hold:>12}  {length:>15}")
    measured = [row["length"] for row in links if row["length"] is not None]
    lines.append(f"{'total':<{width}}  {len(links):>7}  {sum(1 for row in links if row['hold']):>8}  "
                 f"{sum(row['hold'] for row in links):>12}  {sum(measured):>15,.0f}")

    by_pair = collections.defaultdict(lambda: [0, 0])
    for row in links:
        if row["class"] in SCAN_CLASSES:
            entry = by_pair[(domain(row["source_domain"]), domain(row["sink_domain"]))]
            entry[0] += 1
            entry[1] += row["hold"]
    worst = sorted(by_pair.items(), key=lambda item: (-item[1][1], item[0]))[:pairs]
    lines += ["", f"Domain pairs of the scan links with the most hold buffers, {len(by_pair)} pairs in all", ""]
    from_width = max([len(pair[0]) for pair, _ in worst] + [4])
    to_width = max([len(pair[1]) for pair, _ in worst] + [2])
    lines.append(f"{'from':<{from_width}}  {'to':<{to_width}}  {'links':>6}  {'hold buffers':>12}")
    for (source, sink), (count, hold) in worst:
        lines.append(f"{source:<{from_width}}  {sink:<{to_width}}  {count:>6}  {hold:>12}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("report")
    parser.add_argument("--pairs", type=int, default=10, help="domain pairs to list")
    args = parser.parse_args()
    try:
        header, buffers, links = read_dump(args.dump)
    except (OSError, DumpError) as error:
        print(f"hold_links: {error}", file=sys.stderr)
        return 1
    text = table(header, buffers, links, args.pairs)
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
