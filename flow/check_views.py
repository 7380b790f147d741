"""Hand-off views of a part held against each other, the DEF and the timer."""

import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb

from check_gds_layers import removed_numbers

# Cell name of the views, and the grades with the models' grade first (--design, --grades)
DESIGN = "neston_iqc"
CORNERS = ("ss", "tt", "ff")
METALS = [f"M{number}" for number in range(1, 8)]
DBU = 1000
# Interpolation in the model's tables and rounding of its values stay under
# 1 ps at a port with a short net. A BUFx2 left on a clock port moves setup
# and clock-to-output by 10 to 13 ps at SS.
BOUND_PS = 3.0

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL':5s} {name:30s} {detail}")
    if not ok:
        failures += 1


class Unparsed(Exception):
    pass


def view_path(views, suffix):
    return os.path.join(views, DESIGN + suffix)


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    with open(path) as stream:
        tokens = list(liberty_tokens(stream.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unparsed(f"{path}: '{expected}' expected, found '{token}' at token {position}")
        return token

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token == ",":
                continue
            if token in "(){}:;":
                raise Unparsed(f"{path}: '{token}' in an argument list at token {position}")
            values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name in "(){}:;,":
                raise Unparsed(f"{path}: '{name}' where a name belongs at token {position}")
            token = take()
            if token == ":":
                value = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    position_skip()
                group.attributes.setdefault(name, []).append(value)
            elif token == "(":
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position_skip()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unparsed(f"{path}: ':' or '(' expected after '{name}', found '{token}'")

    def position_skip():
        nonlocal position
        position += 1

    take("library")
    take("(")
    library = Group("library", arguments())
    take("{")
    body(library)
    if position != len(tokens):
        raise Unparsed(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def table_value(library, table, inputs):
    """Value of a table at the named variables, as the timer interpolates it."""
    template = {group.args[0]: group for group in library.find("lu_table_template")}.get(table.args[0])
    if template is None:
        raise Unparsed(f"table template {table.args[0]} not found")
    variables, axes = [], []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if not variable:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable[0])
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if variables[0] not in inputs or (len(variables) == 2 and variables[1] not in inputs):
        raise Unparsed(f"table on {variables} where {sorted(inputs)} are known")
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], inputs[variables[0]])
    column = [interpolate(axes[1], row, inputs[variables[1]]) for row in rows]
    return interpolate(axes[0], column, inputs[variables[0]])


def liberty_pins(cell, types):
    """{pin: (direction, group)} with buses expanded, and the buses that miss their type."""
    pins, faults = {}, []
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = (group.attributes.get("direction", ["?"])[0], group)
        elif group.kind == "bus":
            bus = group.args[0]
            direction = group.attributes.get("direction", ["?"])[0]
            members = {}
            for pin in group.find("pin"):
                for name in pin.args:
                    members[name] = (pin.attributes.get("direction", [direction])[0], pin)
            bus_type = group.attributes["bus_type"][0]
            bits = types.get(bus_type)
            if bits is None or set(members) != {f"{bus}[{bit}]" for bit in bits}:
                faults.append(f"bus {bus} does not expand to its type {bus_type}")
            pins.update(members)
    return pins, faults


def bus_types(library):
    types = {}
    for group in library.find("type"):
        attributes = group.attributes
        start, end = int(attributes["bit_from"][0]), int(attributes["bit_to"][0])
        step = 1 if end >= start else -1
        types[group.args[0]] = list(range(start, end + step, step))
        if len(types[group.args[0]]) != int(attributes["bit_width"][0]):
            raise Unparsed(f"type {group.args[0]} has a width that its range does not give")
    return types


# LEF, DEF and netlist

def parse_lef(path):
    """Macro size, pins {name: (direction, use, [(layer, rect)])}, obstruction layers."""
    size, pins, obstruction_layers = None, {}, set()
    pin, layer, section = None, None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                       "FOREIGN", "CLASS", "PORT", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE":
                size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = ["", "", []]
                section = "pin"
            elif key == "OBS":
                section, pin = "obs", None
            elif key in ("DIRECTION", "USE") and section == "pin":
                pins[pin][0 if key == "DIRECTION" else 1] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstruction_layers.add(layer)
            elif key == "RECT" and section == "pin":
                pins[pin][2].append((layer, tuple(round(float(word) * DBU) for word in words[1:5])))
            elif key == "RECT" and section == "obs":
                continue
            elif key == "END":
                continue
            else:
                raise Unparsed(f"{path}:{number}: '{line.strip()}'")
    if size is None:
        raise Unparsed(f"{path}: no SIZE")
    return size, pins, obstruction_layers


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x),
        "W": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orientation]
    points = [corners(x1, y1), corners(x2, y2)]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def parse_def_pins(path):
    """Die area and pins {name: (direction, use, [(layer, rect)])} of the DEF's PINS section."""
    die, pins, text = None, {}, []
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[2] - values[0], values[3] - values[1])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if die is None or not text:
        raise Unparsed(f"{path}: no DIEAREA or no PINS section")
    for entry in " ".join(text).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            raise Unparsed(f"{path}: pin entry '{entry.strip()[:60]}'")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and use and place and layers) or "+ PORT" in entry[entry.find("+ PORT") + 1:]:
            raise Unparsed(f"{path}: pin {name} is not one placed port")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in layers:
            x1, y1, x2, y2 = orient(tuple(int(value) for value in corners), orientation)
            shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        pins[name] = [direction.group(1), use.group(1), shapes]
    return die, pins


def parse_netlist_ports(path):
    """{port bit: direction} from the top module's declarations."""
    ports = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith(f"module {DESIGN} "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)
            if match:
                kind, high, low, name = match.groups()
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            elif ports:
                break
    if not ports:
        raise Unparsed(f"{path}: no port declarations of module {DESIGN}")
    return ports


# Speed grades and port groups

# core_clk period and bin port budget outside the block, in ps
GRADE_FIGURES = {"1500": (666, 433), "1400": (714, 464)}
GRADES = dict(GRADE_FIGURES)
MODES = ("func", "shift")
SHIFT_PERIOD = 10000
REG_PERIOD = 5000

# Each group's mode, inputs, outputs and their counts
GROUPS = {
    "bin": ("func", re.compile(r"bin_in_(valid|start|data\[\d+\])$"),
            re.compile(r"bin_out_(valid|start|data\[\d+\])$"), 322, 354),
    "csr": ("func", re.compile(r"csr_(req|we|addr\[\d+\]|wdata\[\d+\])$"),
            re.compile(r"csr_(ack|rdata\[\d+\])$"), 50, 33),
    "scan": ("shift", re.compile(r"scan_(in\[\d+\]|en)$"), re.compile(r"scan_out\[\d+\]$"), 17, 16),
}
# The register map decodes csr_wdata[3:0] only, so the upper bits reach no
# register: the block has no path from them and the model no arc.
UNTIMED = {f"csr_wdata[{bit}]" for bit in range(4, 32)}
# scan_en's setup is a bound of one shift period from the port in the
# constraints, not a clocked check, so the block's own timing gives no setup
# to hold its model arc against. Its reports must show that bound; its hold
# is compared as every other arc.
BOUNDED_SETUP = {"scan_en"}


def timing_runs():
    """Group and grade of each comparison. Only the bin budgets follow the grade."""
    model_grade = next(iter(GRADES))
    return [("bin", grade) for grade in GRADES] + [("csr", model_grade), ("scan", model_grade)]


def port_clocks(name):
    """Clocks that time a port. scan_en has a budget on both."""
    if name == "scan_en":
        return ("core_clk", "reg_clk")
    if name.startswith("csr_") or name in ("scan_in[15]", "scan_out[15]"):
        return ("reg_clk",)
    return ("core_clk",)


def group_ports(pins, group):
    _, inputs, outputs, *_ = GROUPS[group]
    return {"input": sorted(name for name in pins if inputs.match(name)),
            "output": sorted(name for name in pins if outputs.match(name))}


# Timer report

# Reports of each kind: their ports, the model's arc, its tables and the
# derate that the top puts on them
KINDS = {
    "setup": ("input", "setup_rising", "constraint", None),
    "hold": ("input", "hold_rising", "constraint", None),
    "output_late": ("output", "rising_edge", "cell", "-late"),
    "output_early": ("output", "rising_edge", "cell", "-early"),
}
EDGES = ("rise", "fall")
CLOCKS = ("core_clk", "reg_clk")

# Every line of a path report has one of these shapes.
NUMBER = r"-?\d+\.\d+"
REPORT_LINES = [re.compile(pattern) for pattern in (
    r"$", r"-+$", r"Startpoint: \S+ \(.*\)$", r"Endpoint: \S+ \(.*\)$", r"Startpoint: \S+$",
    r"Endpoint: \S+$", r"\s+\((rising|falling) (edge-triggered|clock gating-check) .*\)$", r"Path Group: \S.*$",
    r"Path Type: (max|min)$", r"\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", r"No paths found\.$",
    rf"\s*{NUMBER}(\s+{NUMBER})*\s+(\^ |v )?\S.*$")]


def parse_report(path, first_line):
    """{(kind, port, edge, clock): report lines} of one port timing report."""
    reports, key = {}, None
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != first_line:
            raise Unparsed(f"{path}: first line '{first[:60]}', expected '{first_line}'")
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            heading = re.fullmatch(r"== (\S+) (\S+) (rise|fall) (\S+)", line)
            if heading:
                key = heading.groups()
                if key[0] not in KINDS or key[3] not in CLOCKS or key in reports:
                    raise Unparsed(f"{path}:{number}: heading '{line}' unknown or repeated")
                reports[key] = []
            elif key and any(pattern.match(line) for pattern in REPORT_LINES):
                reports[key].append(line)
            else:
                raise Unparsed(f"{path}:{number}: '{line[:80]}'")
    return reports


def report_figures(lines, kind, port, clock):
    """Clock slew at its port, pin time, slew and load at the data port, clock edges, uncertainty, slack."""
    figures = {}
    edges = []
    starts = [line for line in lines if line.startswith("Startpoint:")]
    side = "Startpoint" if KINDS[kind][0] == "input" else "Endpoint"
    direction = "in" if KINDS[kind][0] == "input" else "out"
    if len(starts) != 1 or f"{side}: {port} ({KINDS[kind][0]} port" not in "\n".join(lines):
        raise Unparsed(f"{kind} report of {port} has {len(starts)} paths, none with the port as its {side.lower()}")
    path_type = "max" if kind in ("setup", "output_late") else "min"
    if f"Path Type: {path_type}" not in lines:
        raise Unparsed(f"{kind} report of {port} is not a {path_type} path")
    for index, line in enumerate(lines):
        words = line.split()
        edge = re.search(r"clock (\S+) \((rise|fall) edge\)", line)
        if edge:
            if edge.group(1) != clock:
                raise Unparsed(f"{kind} report of {port} has an edge of {edge.group(1)}, not {clock}")
            edges.append(float(words[-5]))
        elif line.endswith(" (in)") and words[-2] in CLOCKS and "clock_slew" not in figures:
            figures["clock_slew"] = float(words[-6])
        elif line.endswith(f" {port} ({direction})"):
            figures["edge"] = "rise" if words[-3] == "^" else "fall"
            figures["time"] = float(words[-4])
            figures["slew"] = float(words[-6])
            if direction == "out":
                figures["load"] = float(lines[index - 1].split()[0])
        elif line.endswith("clock uncertainty"):
            figures["uncertainty"] = float(words[-4])
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            figures["slack"] = float(words[0])
    if len(edges) != 2:
        raise Unparsed(f"{kind} report of {port} has {len(edges)} clock edges")
    figures["launch"], figures["capture"] = edges
    missing = {"clock_slew", "edge", "time", "slew", "uncertainty", "slack"} - set(figures)
    if missing:
        raise Unparsed(f"{kind} report of {port} lacks {' '.join(sorted(missing))}")
    return figures


def block_value(kind, figures):
    """The block's own figure in the model's terms.

    The model leaves clock uncertainty to the top, so the constraints are
    taken back to the clock edge without it. Clock-to-output counts from
    the launching edge at the clock port.
    """
    if kind == "setup":
        return figures["capture"] + figures["uncertainty"] - figures["time"] - figures["slack"]
    if kind == "hold":
        return figures["time"] - figures["slack"] - figures["capture"] - figures["uncertainty"]
    return figures["time"] - figures["launch"]


def model_arcs(pin, kind, clock):
    _, timing_type, _, _ = KINDS[kind]
    arcs = [group for group in pin.find("timing")
            if group.attributes.get("timing_type", [""])[0] == timing_type
            and group.attributes.get("related_pin", [""])[0] == clock]
    # The early clock-to-output arcs are the ones with an sdf_cond.
    if kind == "output_late":
        arcs = [group for group in arcs if "sdf_cond" not in group.attributes]
    elif kind == "output_early":
        arcs = [group for group in arcs if "sdf_cond" in group.attributes]
    return arcs


def model_value(library, pin, kind, edge, clock, figures, derates):
    """The model's figure at the clock slew, data slew and load that the block sees."""
    _, timing_type, table_kind, derate = KINDS[kind]
    arcs = model_arcs(pin, kind, clock)
    if len(arcs) != 1:
        raise Unparsed(f"{len(arcs)} {timing_type} arcs from {clock} for {kind}")
    tables = arcs[0].find(f"{table_kind}_{edge}" if table_kind == "cell" else f"{edge}_{table_kind}")
    if len(tables) != 1:
        raise Unparsed(f"{len(tables)} {edge} tables in the {timing_type} arc")
    if table_kind == "constraint":
        inputs = {"related_pin_transition": figures["clock_slew"], "constrained_pin_transition": figures["slew"]}
        return table_value(library, tables[0], inputs)
    # The top derates the model's delay arcs as it does its own cells.
    inputs = {"input_net_transition": figures["clock_slew"], "total_output_net_capacitance": figures["load"]}
    return derates[derate] * table_value(library, tables[0], inputs)


# Standalone constraints

def sdc_text(path):
    """Lines of an SDC with its continued lines joined."""
    with open(path) as stream:
        return re.sub(r"\\\n\s*", " ", stream.read()).split("\n")


def timing_derate(lines, side):
    for line in lines:
        words = line.split()
        if words[:1] == ["set_timing_derate"] and side in words and "[get_" not in line \
                and "-net_delay" not in words and "-cell_check" not in words:
            return float(words[-1])
    raise Unparsed(f"no {side[1:]} cell derate")


def port_budgets(lines):
    """{(port, clock): max delay} of the input and output delays."""
    budgets = {}
    pattern = re.compile(r"set_(?:input|output)_delay (-?\d+(?:\.\d+)?) -clock \[get_clocks \{(\S+)\}\] -max .*"
                         r"\[get_ports \{([^}]+)\}\]$")
    for line in lines:
        match = pattern.match(line)
        if match:
            for port in match.group(3).split():
                budgets[(port, match.group(2))] = float(match.group(1))
    return budgets


# Checks

def model_suffix(corner, mode):
    return f"_{corner}.lib" if mode == "func" else f"_{corner}_{mode}.lib"


def check_files(views):
    expected = [DESIGN + suffix for suffix in (".gds", ".lef", ".v")]
    expected += [f"{DESIGN}_{mode}_{grade}.sdc" for mode in MODES for grade in GRADES]
    expected += [DESIGN + model_suffix(corner, mode) for corner in CORNERS for mode in MODES]
    expected += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    expected += ["derive_stack.tcl", "check_stack.sh", f"{DESIGN}_spares.tsv"]
    missing = [name for name in expected
               if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0]
    verdict("files", not missing, f"{len(expected) - len(missing)} of {len(expected)} views"
            + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    return not missing


def check_constraints(views):
    """Each SDC stands alone and carries its mode's and grade's clocks and budgets."""
    for mode in MODES:
        for grade, (core_period, bin_outside) in GRADES.items():
            item = f"sdc_{mode}_{grade}"
            try:
                lines = sdc_text(view_path(views, f"_{mode}_{grade}.sdc"))
                derates = [timing_derate(lines, side) for side in ("-late", "-early")]
            except (OSError, Unparsed) as error:
                verdict(item, False, f"unparsed: {error}")
                continue
            faults = []
            header = re.match(rf"# {DESIGN} constraints, mode (\S+), speed grade (\d+),", lines[0])
            if not header or header.groups() != (mode, grade):
                faults.append(f"first line '{lines[0][:60]}' does not name mode {mode} and grade {grade}")

            # Standalone
            for number, line in enumerate(lines, 1):
                if re.search(r"(^|[;\s])source\s|/opt/|mean_arrival|mean_clock_arrival", line):
                    faults.append(f"line {number} '{line.strip()[:50]}' is not standalone")

            # Clocks
            periods = {name: float(period) for line in lines
                       for name, period in re.findall(r"^create_clock -name (\S+) -period (\d+(?:\.\d+)?) ", line)}
            want = {"core_clk": core_period, "reg_clk": REG_PERIOD} if mode == "func" else \
                {"core_clk": SHIFT_PERIOD, "reg_clk": SHIFT_PERIOD}
            if periods != want:
                faults.append("periods " + ", ".join(f"{name} {period:g}" for name, period in sorted(periods.items()))
                              + ", expected " + ", ".join(f"{name} {period:g}" for name, period in sorted(want.items())))

            # Crossings, bounded by the grade's core_clk period in either mode
            for source, target in (("core_clk", "reg_clk"), ("reg_clk", "core_clk")):
                found = [float(line.split()[-1]) for line in lines if re.fullmatch(
                    rf"set_max_delay -ignore_clock_latency -from \[get_clocks \{{{source}\}}\] "
                    rf"-to \[get_clocks \{{{target}\}}\] \d+(\.\d+)?", line.strip())]
                if found != [core_period]:
                    faults.append(f"crossing bound from {source} to {target} {found}, expected {core_period}")

            # Port budgets and scan_en
            budgets = port_budgets(lines)
            held = any(re.fullmatch(r"set_case_analysis 0 \[get_ports \{scan_en\}\]", line.strip()) for line in lines)
            if mode == "func":
                _, inputs, outputs, input_count, output_count = GROUPS["bin"]
                bins = {key: value for key, value in budgets.items() if inputs.match(key[0]) or outputs.match(key[0])}
                wrong = sorted(f"{port} {clock} {value:g}" for (port, clock), value in bins.items()
                               if (clock, value) != ("core_clk", bin_outside))
                if len(bins) != input_count + output_count or wrong:
                    faults.append(f"{len(bins)} bin port budgets, not {bin_outside} ps on core_clk: " + ", ".join(wrong[:3]))
                if not held:
                    faults.append("scan_en not held low")
                detail = f"core_clk {core_period} ps, bin budgets {bin_outside} ps at {len(bins)} ports, scan_en held low"
            else:
                shift_budget = SHIFT_PERIOD / 2
                expected = {(port, clock) for port in [f"scan_in[{chain}]" for chain in range(16)]
                            + [f"scan_out[{chain}]" for chain in range(16)] + ["scan_en"] for clock in port_clocks(port)}
                wrong = sorted(f"{port} {clock}" for port, clock in expected if budgets.get((port, clock)) != shift_budget)
                if wrong:
                    faults.append(f"scan budgets not {shift_budget:g} ps at " + ", ".join(wrong[:3]))
                if held:
                    faults.append("scan_en held low")
                detail = f"shift at {SHIFT_PERIOD} ps, scan budgets {shift_budget:g} ps at {len(expected)} port clocks"
            verdict(item, not faults, "; ".join(faults) if faults else
                    f"{detail}, crossings bound to {core_period} ps, derates {derates[0]:g} and {derates[1]:g}")


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 <= 0:
        sides.append("west")
    if x2 >= die[0]:
        sides.append("east")
    if y1 <= 0:
        sides.append("south")
    if y2 >= die[1]:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "none"


def check_layout(views, def_path, sources_path, lyt):
    try:
        die, def_pins = parse_def_pins(def_path)
    except (OSError, Unparsed) as error:
        verdict("def_pins", False, f"unparsed: {error}")
        return
    try:
        size, lef_pins, obstruction_layers = parse_lef(view_path(views, ".lef"))
    except (OSError, Unparsed) as error:
        verdict("lef_pins", False, f"unparsed: {error}")
        verdict("lef_layers", False, "LEF not read")
        return

    verdict("lef_size", size == die, f"SIZE {size[0] / DBU} x {size[1] / DBU} um, DEF die {die[0] / DBU} x {die[1] / DBU} um")

    # Signal pins against the DEF
    signals_def = {name: pin for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
    signals_lef = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    only_def = sorted(set(signals_def) - set(signals_lef))
    only_lef = sorted(set(signals_lef) - set(signals_def))
    differ = sorted(name for name in set(signals_def) & set(signals_lef)
                    if (signals_def[name][0], sorted(signals_def[name][2])) != (signals_lef[name][0], sorted(signals_lef[name][2])))
    ok = not (only_def or only_lef or differ)
    detail = f"{len(signals_lef)} LEF, {len(signals_def)} DEF signal pins"
    for label, names in (("only in DEF", only_def), ("only in LEF", only_lef), ("other direction, layer or place", differ)):
        if names:
            detail += f", {label}: {' '.join(names[:4])}"
    verdict("lef_pins", ok, detail)

    # Edges and layers
    def side(name):
        return {edge_of(rect, die) for layer, rect in signals_lef[name][2]}, {layer for layer, rect in signals_lef[name][2]}
    misplaced = []
    counts = {}
    for name in signals_lef:
        edges, layers = side(name)
        want = "west" if name.startswith("bin_") else "north"
        bus_on_m4 = not re.match(r"bin_(in|out)_data\[", name) or layers == {"M4"}
        if edges != {want} or not bus_on_m4:
            misplaced.append(name)
        for edge in edges:
            counts[edge] = counts.get(edge, 0) + 1
    verdict("pin_edges", not misplaced, ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
            + (f", off their edge or layer: {' '.join(misplaced[:4])}" if misplaced else ", bin ports west (data on M4), the rest north"))

    # Lane order on the west edge, lane 0 at the south end
    west = sorted((name for name in signals_lef if side(name)[0] == {"west"}),
                  key=lambda name: min(rect[1] for layer, rect in signals_lef[name][2]))
    controls = {"bin_in_valid", "bin_in_start", "bin_out_valid", "bin_out_start"}
    expected = []
    for lane in range(16):
        expected += [f"bin_in_data[{20 * lane + bit}]" for bit in range(20)]
        expected += [f"bin_out_data[{22 * lane + bit}]" for bit in range(22)]
    ok = set(west[:4]) == controls and west[4:] == expected
    detail = f"{len(west)} pins, controls below lane 0, then 16 lanes of 20 inputs and 22 outputs"
    if not ok:
        first = next((index for index, (have, want) in enumerate(zip(west[4:], expected)) if have != want), None)
        detail = f"{len(west)} pins (expected {len(expected) + 4}), first out of order at position {first}"
    verdict("west_order", ok, detail)

    # Supply pins at the feed points
    with open(sources_path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    faults = []
    for supply in ("VDD", "VSS"):
        shapes = lef_pins.get(supply, ["", "", []])[2]
        points = sources[supply]
        covered = [any(layer == point_layer and rect[0] <= round(x * DBU) <= rect[2] and rect[1] <= round(y * DBU) <= rect[3]
                       for layer, rect in shapes) for point_layer, x, y in points]
        if len(shapes) != len(points) or not all(covered):
            faults.append(f"{supply} {len(shapes)} shapes for {len(points)} feed points, {covered.count(False)} uncovered")
        if {layer for layer, rect in shapes} - {"M7"}:
            faults.append(f"{supply} off M7")
    verdict("lef_supply", not faults, "; ".join(faults) or
            f"VDD {len(sources['VDD'])} and VSS {len(sources['VSS'])} pins on M7 at the feed points")

    # Nothing above M7
    layers = {layer for pin in lef_pins.values() for layer, rect in pin[2]} | obstruction_layers
    extra = sorted(layers - set(METALS))
    verdict("lef_layers", not extra, f"pins and obstructions on {' '.join(sorted(layers))}"
            + (f", beyond M1 to M7: {' '.join(extra)}" if extra else ""))

    try:
        watched = removed_numbers(lyt)
        layout = kdb.Layout()
        layout.read(view_path(views, ".gds"))
        found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in watched:
                shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
                if shapes:
                    found.append(f"{watched[info.layer]} {shapes}")
        verdict("gds_layers", not found, f"{layout.cells()} cells, " +
                (f"shapes on {', '.join(found)}" if found else f"nothing on {' '.join(sorted(watched.values()))}"))
    except (OSError, RuntimeError, SystemExit) as error:
        verdict("gds_layers", False, f"GDS not read: {error}")


def arc_faults(pins, group):
    """Ports of a group that miss an arc on one of their clocks, or have one where none belongs."""
    ports = group_ports(pins, group)
    missing, extra = [], []
    for side, kinds in (("input", ("setup", "hold")), ("output", ("output_late",))):
        for name in ports[side]:
            for clock in port_clocks(name):
                found = [bool(model_arcs(pins[name][1], kind, clock)) for kind in kinds]
                if name in UNTIMED and any(found):
                    extra.append(name)
                elif name not in UNTIMED and not all(found):
                    missing.append(f"{name} {clock}")
    _, _, _, input_count, output_count = GROUPS[group]
    faults = [] if (len(ports["input"]), len(ports["output"])) == (input_count, output_count) else \
        [f"{len(ports['input'])} {group} inputs and {len(ports['output'])} outputs"]
    if missing:
        faults.append(f"missing: {' '.join(missing[:4])}")
    if extra:
        faults.append(f"arcs where no path is: {' '.join(extra[:4])}")
    return ports, faults


def read_model(path):
    with open(path) as stream:
        first = stream.readline().strip()
    library = parse_liberty(path)
    types = bus_types(library)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args[0] != DESIGN:
        raise Unparsed(f"{path}: expected the one cell {DESIGN}")
    pins, faults = liberty_pins(cells[0], types)
    return first, library, pins, faults


def check_models(views, timing_dir):
    try:
        netlist = parse_netlist_ports(view_path(views, ".v"))
    except (OSError, Unparsed) as error:
        netlist = None
        netlist_error = str(error)

    # Each model: header, ports against the netlist, arcs of its mode's ports
    models = {}
    for corner in CORNERS:
        for mode in MODES:
            tail = corner if mode == "func" else f"{corner}_{mode}"
            try:
                first, library, pins, faults = read_model(view_path(views, model_suffix(corner, mode)))
            except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
                for item in ("header", "ports", "arcs"):
                    verdict(f"liberty_{item}_{tail}", False, f"unparsed: {error}")
                continue
            models[(corner, mode)] = (library, pins)

            ok = first.startswith("/*") and f"corner {corner.upper()}," in first and f"mode {mode}," in first \
                and "typical view" in first and "estimates" in first
            verdict(f"liberty_header_{tail}", ok, first[:100] + ("..." if len(first) > 100 else ""))

            if netlist is None:
                verdict(f"liberty_ports_{tail}", False, f"netlist unparsed: {netlist_error}")
            else:
                have = {name: direction for name, (direction, group) in pins.items()}
                differ = sorted(name for name in set(have) | set(netlist) if have.get(name) != netlist.get(name))
                verdict(f"liberty_ports_{tail}", not differ and not faults,
                        f"{len(have)} Liberty, {len(netlist)} netlist port bits"
                        + (f", differ: {' '.join(differ[:4])}" if differ else "") + (f", {'; '.join(faults)}" if faults else ""))

            rows, faults = [], []
            for group in (group for group, (group_mode, *_) in GROUPS.items() if group_mode == mode):
                ports, group_faults = arc_faults(pins, group)
                faults += group_faults
                untimed = len(UNTIMED & set(ports["input"]))
                rows.append(f"{len(ports['input'])} {group} inputs with setup and hold"
                            + (f" ({untimed} without, as no path starts there)" if untimed else "")
                            + f", {len(ports['output'])} outputs with a clock-to-output arc")
            verdict(f"liberty_arcs_{tail}", not faults, "; ".join(faults or rows))

    # Each model against the block's own timing at its corner
    for group, grade in timing_runs():
        mode = GROUPS[group][0]
        for corner in CORNERS:
            item = f"model_timing_{group}_{grade}_{corner}"
            if (corner, mode) not in models:
                verdict(item, False, f"no {corner.upper()} {mode} model")
                continue
            library, pins = models[(corner, mode)]
            try:
                lines = sdc_text(view_path(views, f"_{mode}_{grade}.sdc"))
                derates = {side: timing_derate(lines, side) for side in ("-late", "-early")}
                reports = parse_report(os.path.join(timing_dir, f"port_timing_{group}_{grade}_{corner}.rpt"),
                                       f"== corner {corner.upper()} mode {mode} grade {grade} ports {group}")
            except (OSError, Unparsed, ValueError) as error:
                verdict(item, False, f"unparsed: {error}")
                continue
            ports = group_ports(pins, group)
            expected = {(kind, port, edge, clock) for kind, (side, *_) in KINDS.items() for port in ports[side]
                        for clock in port_clocks(port) for edge in EDGES}
            faults = [] if (len(ports["input"]), len(ports["output"])) == GROUPS[group][3:] else \
                [f"{len(ports['input'])} {group} inputs and {len(ports['output'])} outputs in the model"]
            faults += [f"no report of {' '.join(key)}" for key in sorted(expected - set(reports))]
            faults += [f"{' '.join(key)} reported, not in the model" for key in sorted(set(reports) - expected)]
            worst = {kind: (0.0, "", 0.0, 0.0) for kind in KINDS}
            beyond = []
            bounded = 0
            for key in sorted(expected & set(reports)):
                kind, port, edge, clock = key
                if kind == "setup" and port in BOUNDED_SETUP:
                    if "Path Group: path delay" not in reports[key]:
                        faults.append(f"{port} setup {edge} {clock}: no bound of the constraints in its report")
                    else:
                        bounded += 1
                    continue
                # A port that reaches no register has no path and no arc.
                if port in UNTIMED:
                    if [line for line in reports[key] if line] != ["No paths found."] \
                            or model_arcs(pins[port][1], kind, clock):
                        faults.append(f"{port} {kind} {edge}: a path or an arc where none belongs")
                    continue
                try:
                    figures = report_figures(reports[key], kind, port, clock)
                    if figures["edge"] != edge:
                        raise Unparsed(f"{kind} report of {port} {edge} ends on a {figures['edge']} edge")
                    have = block_value(kind, figures)
                    model = model_value(library, pins[port][1], kind, edge, clock, figures, derates)
                except (KeyError, IndexError, Unparsed, ValueError, ZeroDivisionError) as error:
                    faults.append(f"{port} {kind} {edge} {clock}: {error}")
                    continue
                difference = abs(model - have)
                name = f"{port} {edge}" + (f" {clock}" if len(port_clocks(port)) > 1 else "")
                if difference > worst[kind][0] or not worst[kind][1]:
                    worst[kind] = (difference, name, model, have)
                if difference > BOUND_PS:
                    beyond.append((difference, f"{port} {kind} {edge} {clock}"))
            if faults:
                verdict(item, False, f"{len(faults)} not compared: " + "; ".join(faults[:3]))
                continue
            beyond.sort(reverse=True)
            rows = [f"{kind} {name} {difference:.2f} (model {model:.1f}, block {have:.1f})"
                    for kind, (difference, name, model, have) in worst.items()]
            untimed = len(UNTIMED & set(ports["input"]))
            detail = f"{len(ports['input'])} inputs" + (f" ({untimed} without a path)" if untimed else "") \
                + f", {len(ports['output'])} outputs, worst in ps: " + "; ".join(rows)
            if bounded:
                detail += f"; {bounded} setup reports of scan_en show its bound of one shift period and are not compared"
            if beyond:
                detail = f"{len(beyond)} of {len(expected)} arcs off by more than {BOUND_PS:g} ps: " \
                    + ", ".join(f"{name} {difference:.2f}" for difference, name in beyond[:3]) + "; " + detail
            else:
                detail += f"; every arc within {BOUND_PS:g} ps"
            verdict(item, not beyond, detail)


def main():
    global DESIGN, GRADES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--timing", required=True, help="folder of the port timing reports, port_timing_GROUP_GRADE_CORNER.rpt")
    parser.add_argument("--design", default=DESIGN)
    parser.add_argument("--grades", nargs="+", choices=sorted(GRADE_FIGURES), default=list(GRADE_FIGURES),
                        help="speed grades of the part, the models' grade first")
    options = parser.parse_args()
    DESIGN = options.design
    GRADES = {grade: GRADE_FIGURES[grade] for grade in options.grades}

    check_files(options.views)
    check_constraints(options.views)
    check_layout(options.views, options.def_path, options.sources, options.lyt)
    check_models(options.views, options.timing)
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
