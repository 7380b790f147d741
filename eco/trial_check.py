#!/usr/bin/env python3
"""Verdict of the connection trial on the spare clusters."""
import argparse
import collections
import os
import re
import sys

UPPER_METALS = ("M6", "M7")
UPPER_CUTS = ("V5", "V6")


def read_tsv(path):
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    return lines[1:]


# Library views
def read_lef(paths):
    """Routing widths, via shapes and macro pins (DBU of 1000 a micron)."""
    widths, vias, macros, cut_layers = {}, {}, {}, set()
    for path in paths:
        with open(path) as stream:
            lines = stream.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and index + 1 < len(lines):
                name = words[1]
                kind = lines[index + 1].split()
                if kind[:1] == ["TYPE"] and kind[1] == "CUT":
                    cut_layers.add(name)
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    found = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", lines[index])
                    if found and name not in widths and kind[:2] == ["TYPE", "ROUTING"]:
                        widths[name] = round(float(found.group(1)) * 1000)
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    parts = lines[index].replace(";", " ").split()
                    if parts[:1] == ["LAYER"]:
                        layer = parts[1]
                    elif parts[:1] == ["RECT"]:
                        shapes.append((layer, *[round(float(value) * 1000) for value in parts[1:5]]))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"]:
                name = words[1]
                macro = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    parts = lines[index].replace(";", " ").split()
                    if parts[:1] == ["SIZE"]:
                        macro["size"] = (round(float(parts[1]) * 1000), round(float(parts[3]) * 1000))
                    elif parts[:1] == ["PIN"]:
                        pin = parts[1]
                        macro["pins"][pin] = []
                    elif parts[:1] == ["OBS"]:
                        pin = None
                    elif parts[:1] == ["LAYER"]:
                        layer = parts[1]
                    elif parts[:1] == ["RECT"] and pin is not None:
                        macro["pins"][pin].append((layer, *[round(float(value) * 1000) for value in parts[1:5]]))
                    elif parts[:1] == ["POLYGON"] and pin is not None:
                        values = [round(float(value) * 1000) for value in parts[1:]]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
                    index += 1
                macros[name] = macro
            index += 1
    return widths, vias, macros, cut_layers


# DEF
def sections(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
        start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
        if not start:
            continue
        end = text.index(f"\nEND {name}", start.end())
        found[name] = text[start.end():end]
    return found


def statements(section):
    """Statements of a DEF section, each from its '-' to its ';'."""
    return [("- " + part).strip() for part in re.split(r"\n\s*- ", "\n" + section) if part.strip()]


def def_vias(section, lef_vias):
    """Shapes of the vias that the DEF defines, beside the LEF's own."""
    vias = dict(lef_vias)
    for statement in statements(section or ""):
        words = statement.replace("(", " ").replace(")", " ").replace(";", " ").split()
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def value(key, count):
                at = words.index(key)
                return [int(word) for word in words[at + 1:at + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes.append((cut, -width // 2, -height // 2, width // 2, height // 2))
            shapes.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
            shapes.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
        else:
            for found in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                shapes.append((found.group(1), *[int(found.group(i)) for i in range(2, 6)]))
        vias[name] = shapes
    return vias


def ndr_widths(section):
    rules = {}
    for statement in statements(section or ""):
        name = statement.split()[1]
        rules[name] = {found.group(1): int(found.group(2))
                       for found in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


def components(section, wanted):
    placed = {}
    for statement in statements(section):
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[1] not in wanted:
            continue
        for key in ("FIXED", "PLACED", "COVER"):
            if key in words:
                at = words.index(key)
                placed[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 3])
    return placed


def net_header(statement):
    """Name and (instance, pin) connections of a NETS statement."""
    head = statement.split("+", 1)[0]
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return name, pins


def route_shapes(statement, widths, vias, rules):
    """Wires, patches and vias of a net's routing, as (kind, layer, box, tag)."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", statement)
    if not routed:
        return shapes
    body = statement[routed.start():]
    body = re.sub(r"\+ (SOURCE|USE|WEIGHT|PROPERTY)\b.*", "", body, flags=re.S)
    for path in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", body):
        tokens = path.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = rule_widths.get(layer, widths.get(layer, 0))
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                width = widths.get(layer, 0)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                index = close + 1
                if len(points) >= 2:
                    (x1, y1, e1), (x2, y2, e2) = points[-2], points[-1]
                    half = width // 2
                    if y1 == y2:
                        low, high = sorted(((x1, e1), (x2, e2)))
                        box = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
                    else:
                        low, high = sorted(((y1, e1), (y2, e2)))
                        box = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
                    shapes.append(("wire", layer, box, None))
            elif token == "RECT":
                close = tokens.index(")", index + 1)
                dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 2:close]]
                x, y, _ = points[-1]
                shapes.append(("patch", layer, (x + dx1, y + dy1, x + dx2, y + dy2), None))
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index + 1)
                values = tokens[index + 2:close]
                points = [(int(values[0]), int(values[1]), 0)]
                index = close + 1
            else:
                if token not in vias:
                    raise ValueError(f"unknown via or keyword {token} in {statement[:80]}")
                x, y, _ = points[-1]
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    shapes.append(("via", via_layer, (x + x1, y + y1, x + x2, y + y2), (token, x, y)))
                other = [shape[0] for shape in vias[token] if shape[0] != layer and shape[0] in widths]
                if other:
                    layer = other[0]
                    width = rule_widths.get(layer, widths.get(layer, 0))
                points = [(x, y, width // 2)]
                index += 1
    return shapes


def wire_length(shapes):
    return sum(max(box[2] - box[0], box[3] - box[1]) for kind, _, box, _ in shapes if kind == "wire") / 1000


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_boxes(instance, pin, placed, macros):
    master, x, y, orient = placed[instance]
    width, height = macros[master]["size"]
    boxes = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"].get(pin, []):
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise ValueError(f"{instance} has orientation {orient}")
        boxes.append((layer, box))
    return boxes


def open_pins(pins, shapes, placed, macros, cut_layers):
    """Pins of a net that its routing leaves apart from the first pin's group."""
    nodes = []
    for instance, pin in pins:
        nodes.append([(layer, box) for layer, box in pin_boxes(instance, pin, placed, macros)])
    pin_count = len(nodes)
    vias = collections.defaultdict(list)
    for kind, layer, box, tag in shapes:
        if layer in cut_layers:
            continue
        if kind == "via":
            vias[tag].append((layer, box))
        else:
            nodes.append([(layer, box)])
    nodes.extend(vias.values())
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = collections.defaultdict(list)
    for number, node in enumerate(nodes):
        for layer, box in node:
            by_layer[layer].append((box, number))
    for entries in by_layer.values():
        entries.sort()
        for first in range(len(entries)):
            box_a, node_a = entries[first]
            for second in range(first + 1, len(entries)):
                box_b, node_b = entries[second]
                if box_b[0] > box_a[2]:
                    break
                if touching(box_a, box_b):
                    parent[root(node_a)] = root(node_b)
    if pin_count < 2:
        return []
    base = root(0)
    return [pins[number] for number in range(1, pin_count) if root(number) != base]


def upper_elements(statement, widths, vias, rules):
    """Wires and patches on M6 and M7 and vias with a V5 or V6 cut, by net."""
    elements = collections.Counter()
    for kind, layer, box, tag in route_shapes(statement, widths, vias, rules):
        if kind == "via":
            if layer in UPPER_CUTS:
                elements[("via", layer) + tag] += 1
        elif layer in UPPER_METALS:
            elements[(kind, layer) + box] += 1
    return elements


def special_lines(section, needles):
    lines = collections.Counter()
    net = ""
    for line in section.split("\n"):
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
        if any(needle in stripped for needle in needles):
            lines[(net, " ".join(stripped.split()))] += 1
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--fix-log", required=True)
    parser.add_argument("--fix-report", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--trial-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--blockages", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--part", required=True, help="design name, the first field of a pending row")
    parser.add_argument("--pending", help="rows PART:ITEM with their reason; a miss of a listed item passes")
    args = parser.parse_args()

    lines = []
    failures = []

    # Known misses, each with its reason
    listed = {}
    if args.pending:
        with open(args.pending) as stream:
            for line in stream:
                if not line.strip() or line.startswith("#"):
                    continue
                key = line.split()[0]
                if key.count(":") != 1:
                    sys.exit(f"trial_check.py: {args.pending}: unparsed row: {line.strip()}")
                listed[key] = line[len(key):].strip()

    def verdict(name, ok, detail):
        row = f"{args.part}:{name}"
        if not ok and row in listed:
            lines.append(f"{'miss':5s} {name:22s} {detail}, listed as {row}")
            return
        lines.append(f"{'pass' if ok else 'FAIL':5s} {name:22s} {detail}")
        if not ok:
            failures.append(name)

    def info(name, detail):
        lines.append(f"{'info':5s} {name:22s} {detail}")

    # Trial's cells, pins and taps
    trial_pins = []
    taps = []
    untappable = []
    for cluster, spare, pin, net in read_tsv(args.pins):
        if spare == "tap":
            taps.append((pin, cluster, net))
        elif spare == "untappable":
            untappable.append(pin)
        else:
            trial_pins.append((cluster, spare, pin, net))
    spares = sorted({spare for _, spare, _, _ in trial_pins})
    clusters = sorted({cluster for cluster, _, _, _ in trial_pins})
    logical_nets = collections.defaultdict(list)
    for cluster, spare, pin, net in trial_pins:
        logical_nets[net].append((spare, pin))
    info("trial", f"{len(spares)} cells in {len(clusters)} clusters ({' '.join(clusters)}), {len(trial_pins)} pins, "
         f"{len(logical_nets)} nets, {len(taps)} taps")
    if untappable:
        info("taps", f"{len(untappable)} tap registers left out, every net of their outputs on M6 or M7: "
             + " ".join(untappable))

    # Fix stage
    fix_error = ""
    if os.path.exists(args.fix_log):
        with open(args.fix_log) as stream:
            for line in stream:
                if line.startswith("fix_layout: "):
                    fix_error = line.strip()
    fix_ok = os.path.exists(args.fix_report) and os.path.exists(args.trial_def) and not fix_error
    touched = []
    report_lines = []
    if os.path.exists(args.fix_report):
        with open(args.fix_report) as stream:
            report_lines = stream.read().split("\n")
        if not any(line.startswith("detailed routing:") for line in report_lines):
            fix_ok = False
        in_nets = False
        for line in report_lines:
            if line.startswith("nets routed again:"):
                in_nets = True
                continue
            if line.startswith("detailed routing:"):
                in_nets = False
            if in_nets and line:
                touched.append(line.split("\t")[0])
    summary = [line for line in report_lines if line.startswith(("spares used", "output blockages", "changed nets that had",
                                                                  "nets routed again", "detailed routing"))]
    verdict("fix_stage", fix_ok, fix_error or "; ".join(summary) or "no report")
    if not fix_ok:
        for name in ("connections", "opens", "router_drc", "upper_layers", "output_blockages", "tap_reserve/SS"):
            verdict(name, False, "not judged: the fix stage did not finish")
        return finish(args, lines, failures)

    # Library and DEF views
    widths, lef_vias, macros, cut_layers = read_lef(args.lef)
    base = sections(args.base_def)
    trial = sections(args.trial_def)
    vias = def_vias(trial.get("VIAS"), lef_vias)
    base_vias = def_vias(base.get("VIAS"), lef_vias)
    rules = ndr_widths(trial.get("NONDEFAULTRULES"))
    base_rules = ndr_widths(base.get("NONDEFAULTRULES"))

    # Connections: each trial net's spare pins on one net of the result,
    # none on a tie net
    trial_statements = {}
    pin_net = {}
    for statement in statements(trial["NETS"]):
        name, pins = net_header(statement)
        trial_statements[name] = statement
        for instance, pin in pins:
            pin_net[(instance, pin)] = name
    wrong = []
    result_nets = set()
    for net, members in logical_nets.items():
        found = {pin_net.get(member) for member in members}
        if len(found) != 1 or None in found or any(re.match(r"spare_.*_low_", name) for name in found):
            wrong.append(f"{net} on {sorted(str(name) for name in found)[:3]}")
        result_nets |= found
    verdict("connections", not wrong,
            f"{len(trial_pins)} pins of {len(spares)} cells on {len(result_nets - {None})} nets"
            + (f", {len(wrong)} nets split or tied: {'; '.join(wrong[:3])}" if wrong else ""))

    # Opens: every pin of each trial net and each net the stage touched is
    # joined by the result's wires
    checked = sorted((result_nets | set(touched)) - {None})
    instances = set()
    headers = {}
    for name in checked:
        if name not in trial_statements:
            continue
        headers[name] = net_header(trial_statements[name])[1]
        instances.update(instance for instance, _ in headers[name])
    placed = components(trial["COMPONENTS"], instances)
    opens = []
    missing = [name for name in checked if name not in trial_statements]
    for name in checked:
        if name not in headers:
            continue
        pins = [pin for pin in headers[name] if pin[0] != "PIN"]
        if len(pins) != len(headers[name]):
            missing.append(f"{name} (port)")
            continue
        apart = open_pins(pins, route_shapes(trial_statements[name], widths, vias, rules), placed, macros, cut_layers)
        if apart:
            opens.append(f"{name} ({len(apart)} of {len(pins)} pins apart, {apart[0][0]}/{apart[0][1]})")
    verdict("opens", not opens and not missing,
            f"{len(checked)} nets checked, {len(opens)} open" + (f": {'; '.join(opens[:3])}" if opens else "")
            + (f", {len(missing)} not found: {' '.join(missing[:3])}" if missing else ""))

    # Router violations
    if not os.path.exists(args.drc):
        verdict("router_drc", False, f"no report {args.drc}")
    else:
        rules_seen = collections.Counter()
        rule = ""
        with open(args.drc) as stream:
            for line in stream:
                found = re.search(r"violation type:\s*(.*\S)", line)
                if found:
                    rule = found.group(1)
                    continue
                found = re.search(r"on Layer (\S+)", line)
                if found:
                    rules_seen[f"{rule}/{found.group(1)}"] += 1
        total = sum(rules_seen.values())
        verdict("router_drc", total == 0, f"{total} violations {' '.join(f'{k} ({v})' for k, v in rules_seen.most_common(5))}")

    # M6, M7, V5 and V6 of the base against the result
    needles = (" M6 ", " M7 ") + tuple(name for name, shapes in base_vias.items() if any(s[0] in UPPER_CUTS for s in shapes))
    base_statements = {net_header(statement)[0]: statement for statement in statements(base["NETS"])}
    base_upper = {}
    for name, statement in base_statements.items():
        if any(needle in statement for needle in needles):
            base_upper[name] = upper_elements(statement, widths, base_vias, base_rules)
    trial_upper = {}
    for name, statement in trial_statements.items():
        if any(needle in statement for needle in needles):
            trial_upper[name] = upper_elements(statement, widths, vias, rules)
    changed = []
    compared = 0
    for name in sorted(set(base_upper) | set(trial_upper)):
        before = base_upper.get(name, collections.Counter())
        after = trial_upper.get(name, collections.Counter())
        compared += sum(before.values())
        if before != after:
            changed.append((name, sum((after - before).values()), sum((before - after).values())))
    special_before = special_lines(base.get("SPECIALNETS", ""), needles)
    special_after = special_lines(trial.get("SPECIALNETS", ""), needles)
    special_changed = sum(((special_before - special_after) + (special_after - special_before)).values())
    own = sum(1 for name, _, _ in changed if name in set(touched) | result_nets)
    detail = (f"{compared} wires and vias of {len(base_upper)} nets and {sum(special_before.values())} special lines compared, "
              f"{len(changed)} nets changed ({own} routed by the trial, {len(changed) - own} others), "
              f"{special_changed} special lines changed")
    if changed:
        detail += ": " + "; ".join(f"{name} +{added}/-{removed}" for name, added, removed in changed[:4])
    verdict("upper_layers", not changed and special_changed == 0, detail)
    changed_names = [name for name, _, _ in changed]
    routed = set(touched) | result_nets
    moved = [name for name, statement in base_statements.items()
             if name not in routed and trial_statements.get(name, statement) != statement]
    info("moved_nets", f"{len(moved)} nets that the trial does not route had their wires changed by the router, "
         f"on any layer")

    # Blockages left over the used outputs
    if not os.path.exists(args.blockages):
        verdict("output_blockages", False, f"no table {args.blockages}")
    else:
        rows = read_tsv(args.blockages)
        left = [(output, int(m2), int(m3)) for output, m2, m3 in rows if int(m2) or int(m3)]
        verdict("output_blockages", bool(rows) and not left,
                f"{len(rows)} used outputs, {len(left)} with blockages left "
                f"({sum(m2 for _, m2, _ in left)} on M2, {sum(m3 for _, _, m3 in left)} on M3)"
                + (f": {' '.join(output for output, _, _ in left[:4])}" if left else ""))

    # Tapped outputs' setup at SS against the tap reserve, with the tapped
    # net's wire before and after
    tapped_net = {}
    for line in report_lines:
        found = re.match(r"(\S+)\t\S*\ttapped: output of (\S+?)( \(|$)", line)
        if found:
            tapped_net[found.group(2)] = found.group(1)
    base_length = {name: wire_length(route_shapes(base_statements[name], widths, base_vias, base_rules))
                   for name in set(tapped_net.values()) if name in base_statements}
    slack_rows = []
    if os.path.exists(args.before) and os.path.exists(args.after):
        before = {row[0]: row[1] for row in read_tsv(args.before)}
        after_rows = read_tsv(args.after)
        after = {row[0]: (row[1], row[2]) for row in after_rows}
        reserve = float(after_rows[0][3]) if after_rows else 0.0
        for register, cluster, _ in taps:
            slack_rows.append((register, cluster, before.get(register, "-"), *after.get(register, ("-", "-"))))
    if not slack_rows:
        verdict("tap_reserve/SS", False, "no slack table before and after the trial")
    else:
        untimed = [row[0] for row in slack_rows if "-" in row[2:4]]
        negative = [row for row in slack_rows if row[3] != "-" and float(row[3]) < 0]
        for register, cluster, slack_before, slack_after, endpoint in slack_rows:
            if "-" in (slack_before, slack_after):
                info(f"tap {register}", f"not timed (before {slack_before}, after {slack_after})")
                continue
            cost = float(slack_before) - float(slack_after)
            net = tapped_net.get(register, "")
            wire = ""
            if net in base_length and net in trial_statements:
                after_length = wire_length(route_shapes(trial_statements[net], widths, vias, rules))
                wire = f", net {net} {base_length[net]:.1f} um before, {after_length:.1f} um after"
            info("tap", f"{register} ({cluster}): {float(slack_before):.1f} ps before, {float(slack_after):.1f} ps after, "
                 f"cost {cost:.1f} ps{' over the reserve' if cost > reserve else ''}, worst at {endpoint}{wire}")
        worst = min((row for row in slack_rows if row[3] != "-"), key=lambda row: float(row[3]), default=None)
        detail = f"{len(slack_rows)} tapped registers at the {args.grade} grade, reserve {reserve:g} ps"
        if worst:
            detail += f", worst after {float(worst[3]):.1f} ps at {worst[0]}"
        if negative:
            detail += f", {len(negative)} negative: {' '.join(row[0] for row in negative)}"
        if untimed:
            detail += f", {len(untimed)} untimed"
        verdict("tap_reserve/SS", not negative and not untimed, detail)

    if os.path.exists(args.times):
        with open(args.times) as stream:
            info("run_time", " ".join(line.strip() for line in stream if line.strip()))
    if changed_names:
        lines.append("")
        lines.append("nets changed on M6, M7, V5 or V6 (added / removed elements):")
        lines.extend(f"  {name}\t+{added}\t-{removed}" for name, added, removed in changed)
    return finish(args, lines, failures)


def finish(args, lines, failures):
    lines.append(f"{len(failures)} failed")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write("# Connection trial of the spare clusters (eco/trial_check.py)\n" + text)
    for line in lines:
        if line.startswith(("pass", "FAIL", "miss")) or line.endswith("failed"):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
