"""Spoiled copies of the hand-off views and port timing reports, one folder a case, and cases.tsv with the check items each must fail."""

import argparse
import os
import re
import subprocess
import sys

# Cell name of the views, and the grades with the models' grade first (--design, --grades)
DESIGN = "neston_iqc"
GRADES = ["1500", "1400"]
PERIODS = {"1500": 666, "1400": 714}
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


def timing_group(text, start, end, kind, clock=None):
    """Span of the first timing() group of the kind, and of the clock if named, within a pin's text."""
    at = start
    while True:
        at = text.find(f"timing_type : {kind};", at, end)
        if at < 0:
            sys.exit(f"spoil: no {kind} arc from {clock or 'any clock'} between {start} and {end}")
        head = text.rfind("timing() {", start, at)
        depth, index = 0, head
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    tail = text.index("\n", index) + 1
                    break
            index += 1
        if clock is None or f'related_pin : "{clock}";' in text[head:tail]:
            return head, tail
        at = tail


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
    """Span of an output's late arc, or of its early one, which has an sdf_cond."""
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


def csr_output_shifted(case):
    path = os.path.join(case, f"{DESIGN}_tt.lib")
    text = read(path)
    head, tail = output_arc(text, "csr_rdata[5]", early=False)
    write(path, text[:head] + shift_values(text[head:tail], "cell_(?:rise|fall)", 5.0) + text[tail:])


def csr_hold_dropped(case):
    path = os.path.join(case, f"{DESIGN}_ss.lib")
    text = read(path)
    start, end = liberty_pin(text, "csr_addr[3]")
    head, tail = timing_group(text, start, end, "hold_rising", "reg_clk")
    write(path, text[:head] + text[tail:])


def csr_unused_arc(case):
    # A setup arc on a write-data bit that the register map does not decode
    path = os.path.join(case, f"{DESIGN}_ff.lib")
    text = read(path)
    start, end = liberty_pin(text, "csr_wdata[2]")
    head, tail = timing_group(text, start, end, "hold_rising", "reg_clk")
    arc = text[head:tail]
    start, end = liberty_pin(text, "csr_wdata[9]")
    at = text.rindex("}", start, end)
    write(path, text[:at] + arc + text[at:])


def scan_enable_shifted(case):
    path = os.path.join(case, f"{DESIGN}_tt_shift.lib")
    text = read(path)
    start, end = liberty_pin(text, "scan_en")
    head, tail = timing_group(text, start, end, "hold_rising", "reg_clk")
    write(path, text[:head] + shift_values(text[head:tail], "(?:rise|fall)_constraint", -5.0) + text[tail:])


def scan_out_arc_dropped(case):
    path = os.path.join(case, f"{DESIGN}_tt_shift.lib")
    text = read(path)
    head, tail = output_arc(text, "scan_out[15]", early=False)
    write(path, text[:head] + text[tail:])


def sdc_other_grade(case):
    # The last grade's constraints with the period of another grade
    grade = GRADES[-1]
    period = PERIODS[grade]
    other = next(value for value in PERIODS.values() if value != period)
    path = os.path.join(case, f"{DESIGN}_func_{grade}.sdc")
    text = read(path)
    spoiled = re.sub(rf"^(create_clock -name core_clk -period ){period}\.0000", rf"\g<1>{other}.0000", text,
                     count=1, flags=re.M)
    if spoiled == text:
        sys.exit(f"spoil: no core_clk period of {period} ps in the {grade} func constraints")
    write(path, spoiled)


def sdc_sourced(case):
    path = os.path.join(case, f"{DESIGN}_shift_{GRADES[0]}.sdc")
    text = read(path)
    at = text.index("\ncreate_clock ") + 1
    write(path, text[:at] + "source /opt/signoff/sdc.tcl\n" + text[at:])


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


def timing_report_missing(case):
    os.remove(os.path.join(case, f"port_timing_bin_{GRADES[-1]}_tt.rpt"))


def timing_port_missing(case):
    path = os.path.join(case, f"port_timing_bin_{GRADES[0]}_ff.rpt")
    text = read(path)
    start, end = report_block(text, "output_early bin_out_data[351] fall core_clk")
    write(path, text[:start] + text[end:])


def timing_no_path(case):
    # What the timer prints for a port that no path starts from
    path = os.path.join(case, f"port_timing_bin_{GRADES[0]}_ss.rpt")
    text = read(path)
    start, end = report_block(text, "hold bin_in_valid rise core_clk")
    write(path, text[:start] + "== hold bin_in_valid rise core_clk\nNo paths found.\n\n" + text[end:])


def gds_upper_layers(case):
    path = os.path.join(case, f"{DESIGN}.gds")
    os.remove(path)
    subprocess.run([sys.executable, os.path.join(HERE, "..", "gds", "make_upper_layers.py"), path], check=True)


def cases():
    """Each spoil with the items it must fail, for the part's grades."""
    model = GRADES[0]
    bins = {corner: " ".join(f"model_timing_bin_{grade}_{corner}" for grade in GRADES) for corner in ("ss", "tt", "ff")}
    return [
        (lef_pin_on_m8, "lef_pins lef_layers pin_edges"),
        (lef_pin_removed, "lef_pins"),
        (liberty_arc_dropped, f"liberty_arcs_ff {bins['ff']}"),
        (liberty_clock_driver, bins["ss"]),
        (liberty_hold_shifted, bins["tt"]),
        (liberty_early_arc_dropped, bins["ff"]),
        (liberty_cut_short, f"liberty_ports_tt {bins['tt']} model_timing_csr_{model}_tt"),
        (csr_output_shifted, f"model_timing_csr_{model}_tt"),
        (csr_hold_dropped, f"liberty_arcs_ss model_timing_csr_{model}_ss"),
        (csr_unused_arc, f"liberty_arcs_ff model_timing_csr_{model}_ff"),
        (scan_enable_shifted, f"model_timing_scan_{model}_tt"),
        (scan_out_arc_dropped, f"liberty_arcs_tt_shift model_timing_scan_{model}_tt"),
        (netlist_port_removed, " ".join(f"liberty_ports_{corner} liberty_ports_{corner}_shift" for corner in ("ss", "tt", "ff"))),
        (spef_missing, "files"),
        (sdc_other_grade, f"sdc_func_{GRADES[-1]}"),
        (sdc_sourced, f"sdc_shift_{model}"),
        (gds_upper_layers, "gds_layers"),
        (timing_report_missing, f"model_timing_bin_{GRADES[-1]}_tt"),
        (timing_port_missing, f"model_timing_bin_{model}_ff"),
        (timing_no_path, f"model_timing_bin_{model}_ss"),
    ]


def main():
    global DESIGN, GRADES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("work")
    parser.add_argument("out")
    parser.add_argument("--design", default=DESIGN)
    parser.add_argument("--grades", nargs="+", choices=sorted(PERIODS), default=GRADES,
                        help="speed grades of the part, the models' grade first")
    options = parser.parse_args()
    DESIGN, GRADES = options.design, options.grades
    views, work, out = options.views, options.work, options.out
    names = sorted(os.listdir(views))
    if f"{DESIGN}.lef" not in names:
        sys.exit(f"spoil: no views in {views}; run make handoff first")
    reports = sorted(name for name in os.listdir(work) if re.fullmatch(r"port_timing_\w+\.rpt", name))
    if not reports:
        sys.exit(f"spoil: no port timing reports in {work}; run make handoff first")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cases.tsv"), "w") as table:
        spoils = cases()
        for spoil, items in spoils:
            case = os.path.join(out, spoil.__name__)
            os.makedirs(case)
            # Links to the views and reports, of which the case replaces one with a spoiled file
            for folder, files in ((views, names), (work, reports)):
                for name in files:
                    os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(case, name))
            spoil(case)
            table.write(f"{spoil.__name__}\t{items}\n")
    print(f"spoil: {len(spoils)} cases in {out}")


if __name__ == "__main__":
    main()
