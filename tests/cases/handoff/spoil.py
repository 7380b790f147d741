"""Spoiled copies of the hand-off views, one folder a case, and cases.tsv with the check items each must fail."""

import os
import re
import subprocess
import sys

DESIGN = "neston_iqc"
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


def liberty_clock_driver(case):
    # What a BUFx2 on the clock port would do to the arcs at SS: 10 ps
    # less setup, 13 ps more clock-to-output
    path = os.path.join(case, f"{DESIGN}_ss.lib")
    text = read(path)
    start, end = liberty_pin(text, "bin_in_data[0]")
    head, tail = timing_group(text, start, end, "setup_rising")
    block = shift_values(text[head:tail], "(?:rise|fall)_constraint", -10.0)
    text = text[:head] + block + text[tail:]
    start, end = liberty_pin(text, "bin_out_data[0]")
    at = start
    while True:
        head, tail = timing_group(text, at, end, "rising_edge")
        if "sdf_cond" not in text[head:tail]:
            break
        at = tail
    block = shift_values(text[head:tail], "cell_(?:rise|fall)", 13.0)
    write(path, text[:head] + block + text[tail:])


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


def gds_upper_layers(case):
    path = os.path.join(case, f"{DESIGN}.gds")
    os.remove(path)
    subprocess.run([sys.executable, os.path.join(HERE, "..", "gds", "make_upper_layers.py"), path], check=True)


CASES = [
    (lef_pin_on_m8, "lef_pins lef_layers pin_edges"),
    (lef_pin_removed, "lef_pins"),
    (liberty_arc_dropped, "liberty_arcs_ff"),
    (liberty_clock_driver, "model_setup model_clock_to_output"),
    (liberty_cut_short, "liberty_ports_tt"),
    (netlist_port_removed, "liberty_ports_ss liberty_ports_tt liberty_ports_ff"),
    (spef_missing, "files"),
    (gds_upper_layers, "gds_layers"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spoil.py VIEWS OUT")
    views, out = sys.argv[1:]
    names = sorted(os.listdir(views))
    if f"{DESIGN}.lef" not in names:
        sys.exit(f"spoil: no views in {views}; run make handoff first")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cases.tsv"), "w") as table:
        for spoil, items in CASES:
            case = os.path.join(out, spoil.__name__)
            os.makedirs(case)
            # Links to the views, of which the case replaces one with a spoiled file
            for name in names:
                os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(case, name))
            spoil(case)
            table.write(f"{spoil.__name__}\t{items}\n")
    print(f"spoil: {len(CASES)} cases in {out}")


if __name__ == "__main__":
    main()
