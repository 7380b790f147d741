#!/usr/bin/env python3
"""Copy of an RTL module with one assertion, for a task of redundant.sby.

Each task names the module, the line its assertion goes before, and the
assertion. Two cycle counters go after the module's port list. The script
fails unless the port list and the line are found.
"""
import re
import sys

TASKS = {
    "lane": ("iqc_est_lane", r"^endmodule",
             "if (proof_started) assert (!bb_hi[15]);"),
    "range": ("iqc_pair_correct", r"^            // Saturate",
              "if (proof_steps[1]) assert (s_i[12:10] != 3'b101 && s_q[12:10] != 3'b101);"),
    "lane_cut": ("iqc_est_lane", r"^endmodule",
                 "if (proof_started) assert (!bb_hi[14]);"),
    "range_cut": ("iqc_pair_correct", r"^            // Saturate",
                  "if (proof_steps[1]) assert (s_q[12:10] != 3'b001);"),
}

COUNTERS = """\
    reg proof_started = 1'b0;
    reg [1:0] proof_steps = 2'b00;
    always @(posedge clk) begin
        proof_started <= 1'b1;
        proof_steps <= {proof_steps[0], 1'b1};
    end
"""


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TASKS:
        sys.exit(f"usage: redundant_copy.py {'|'.join(TASKS)} FOLDER")
    task, folder = sys.argv[1], sys.argv[2]
    module, marker, assertion = TASKS[task]
    source = f"rtl/{module}.v"
    lines = open(source).read().splitlines(keepends=True)
    header_end = [i for i, line in enumerate(lines) if line.rstrip() == ");"]
    markers = [i for i, line in enumerate(lines) if re.search(marker, line)]
    if not header_end or len(markers) != 1:
        sys.exit(f"redundant_copy.py: {source}: no port list end, or not one line matching {marker!r}")
    indent = re.match(r"\s*", lines[markers[0]]).group(0) or "    "
    lines.insert(markers[0], f"{indent}always @(posedge clk) {assertion}\n")
    lines.insert(header_end[0] + 1, COUNTERS)
    with open(f"{folder}/{module}.v", "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
