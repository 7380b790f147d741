"""Spoiled copies of the hand-off views and port timing reports, one folder a case, and cases.tsv with the check items each must fail."""

import os
import re
import subprocess
import sys

DESIGN = "neston_iqc"
REPORTS = [f"port_timing_{corner}.rpt" for corner in ("ss", "tt", "ff")]
HERE = os.path.dirname(os.path.abspath(__file__))


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.remove(path)  # the link, not the view
    with open(path, "w") as stream:
        stream.write(text)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"spoil: no pin {name} in the LEF")
    return match


def liberty_pin(text, name):
    start = text.find(f'pin("{name}")')
    end = text.find("pin(", start + 5)
    if start < 0 or end < 0:
        sys.exit(f"spoil: no pin {name} in the Liberty")
    return start, end


def timing_group(text, start, end, kind):
    """Span of the first timing() group of the kind within a pin's text."""
    at = text.find(f"timing_type : {kind};", start, end)
    if at < 0:
        sys.exit(f"spoil: no {kind} arc between {start} and {end}")
    head = text.rfind("timing() {", start, at)
    depth, index = 0, head
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return head, text.index("\n", index) + 1
        index += 1


def shift_values(block, table, delta):
    """Adds delta to every entry of the named tables in a timing group."""
    def shifted(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", match.group(2))
        return match.group(1) + values
    return re.sub(rf"({table}\(\w+\) \{{\s*values\()([^;]*)", shifted, block)


def lef_pin_on_m8(case):
    path = os.path.join(case, f"{DESIGN}.lef")
    text = read(path)
    match = pin_block(text, "bin_in_data[5]")
    write(path, text[:match.start()] + match.group(0).replace("LAYER M4 ;", "LAYER M8 ;") + text[match.end():])


def lef_pin_removed(case):
    path = os.path.join(case, f"{DESIGN}.lef")
    text = read(path)
    match = pin_block(text, "csr_ack")
    write(path, text[:match.start()] + text[match.end():])


def liberty_arc_dropped(case):
    path = os.path.join(case, f"{DESIGN}_ff.lib")
    text = read(path)
    start, end = liberty_pin(text, "bin_in_data[7]")
    head, tail = timing_group(text, start, end, "setup_rising")
    write(path, text[:head] + text[tail:])


def output_arc(text, port, early):
    """Span of a bin output's late arc, or of its early one, which has an sdf_cond."""
    start, end = liberty_pin(text, port)
    at = start
    while True:
        head, tail = timing_group(text, at, end, "rising_edge")
        if ("sdf_cond" in text[head:tail]) == early:
            return head, tail
        at = tail


def liberty_clock_driver(case):
    # What a BUFx2 on the clock port would do to the arcs at SS: 10 ps
    # less setup, 13 ps more clock-to-output
    path = os.path.join(case, f"{DESIGN}_ss.lib")
    text = read(path)
    start, end = liberty_pin(text, "bin_in_data[0]")
    head, tail = timing_group(text, start, end, "setup_rising")
    block = shift_values(text[head:tail], "(?:rise|fall)_constraint", -10.0)
    text = text[:head] + block + text[tail:]
    head, tail = output_arc(text, "bin_out_data[0]", early=False)
    block = shift_values(text[head:tail], "cell_(?:rise|fall)", 13.0)
    write(path, text[:head] + block + text[tail:])


def liberty_hold_shifted(case):
    path = os.path.join(case, f"{DESIGN}_tt.lib")
    text = read(path)
    start, end = liberty_pin(text, "bin_in_start")
    head, tail = timing_group(text, start, end, "hold_rising")
    write(path, text[:head] + shift_values(text[head:tail], "(?:rise|fall)_constraint", 5.0) + text[tail:])


def liberty_early_arc_dropped(case):
    path = os.path.join(case, f"{DESIGN}_ff.lib")
    text = read(path)
    head, tail = output_arc(text, "bin_out_valid", early=True)
    write(path, text[:head] + text[tail:])


def liberty_cut_short(case):
    path = os.path.join(case, f"{DESIGN}_tt.lib")
    text = read(path)
    write(path, text[:len(text) // 2])


def netlist_port_removed(case):
    path = os.path.join(case, f"{DESIGN}.v")
    text = read(path)
    write(path, re.sub(r"^ input scan_en;\n", "", text, count=1, flags=re.M))


def spef_missing(case):
    os.remove(os.path.join(case, f"{DESIGN}_tt.spef"))


def report_block(text, heading):
    """Span of one path report, from its heading to the next."""
    start = text.find(f"\n== {heading}\n")
    if start < 0:
        sys.exit(f"spoil: no report '{heading}'")
    end = text.find("\n== ", start + 1)
    return start + 1, end + 1 if end >= 0 else len(text)


def timing_corner_missing(case):
    os.remove(os.path.join(case, "port_timing_tt.rpt"))


def timing_port_missing(case):
    path = os.path.join(case, "port_timing_ff.rpt")
    text = read(path)
    start, end = report_block(text, "output_early bin_out_data[351] fall")
    write(path, text[:start] + text[end:])


def timing_no_path(case):
    # What the timer prints for a port that no path starts from
    path = os.path.join(case, "port_timing_ss.rpt")
    text = read(path)
    start, end = report_block(text, "hold bin_in_valid rise")
    write(path, text[:start] + "== hold bin_in_valid rise\nNo paths found.\n\n" + text[end:])


def gds_upper_layers(case):
    path = os.path.join(case, f"{DESIGN}.gds")
    os.remove(path)
    subprocess.run([sys.executable, os.path.join(HERE, "..", "gds", "make_upper_layers.py"), path], check=True)


CASES = [
    (lef_pin_on_m8, "lef_pins lef_layers pin_edges"),
    (lef_pin_removed, "lef_pins"),
    (liberty_arc_dropped, "liberty_arcs_ff model_timing_ff"),
    (liberty_clock_driver, "model_timing_ss"),
    (liberty_hold_shifted, "model_timing_tt"),
    (liberty_early_arc_dropped, "model_timing_ff"),
    (liberty_cut_short, "liberty_ports_tt model_timing_tt"),
    (netlist_port_removed, "liberty_ports_ss liberty_ports_tt liberty_ports_ff"),
    (spef_missing, "files"),
    (gds_upper_layers, "gds_layers"),
    (timing_corner_missing, "model_timing_tt"),
    (timing_port_missing, "model_timing_ff"),
    (timing_no_path, "model_timing_ss"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spoil.py VIEWS WORK OUT")
    views, work, out = sys.argv[1:]
    names = sorted(os.listdir(views))
    if f"{DESIGN}.lef" not in names:
        sys.exit(f"spoil: no views in {views}; run make handoff first")
    for name in REPORTS:
        if not os.path.isfile(os.path.join(work, name)):
            sys.exit(f"spoil: no {name} in {work}; run make handoff first")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cases.tsv"), "w") as table:
        for spoil, items in CASES:
            case = os.path.join(out, spoil.__name__)
            os.makedirs(case)
            # Links to the views and reports, of which the case replaces one with a spoiled file
            for folder, files in ((views, names), (work, REPORTS)):
                for name in files:
                    os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(case, name))
            spoil(case)
            table.write(f"{spoil.__name__}\t{items}\n")
    print(f"spoil: {len(CASES)} cases in {out}")


if __name__ == "__main__":
    main()
