#!/usr/bin/env python3
"""Design description of a speed grade, from design.json.

design.json describes the block at the 1.4 GHz grade (core_clk 0.714 ns). The
1.5 GHz grade differs only in core_clk's period and target (0.666 ns), which
the sign-off bench also takes as its clock. This writes that description, so
the two never differ in anything else:

    flow/design_grade.py --period 0.666 --out design_1500.json
    flow/design_grade.py --period 0.666 --check design_1500.json

--check exits 1 if the file differs from what would be written.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--period", required=True, type=float, help="core_clk period in ns")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--check")
    args = parser.parse_args()

    with open(args.source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("design_grade.py: core_clk must be the first and only clock of that name")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
        return 0
    try:
        with open(args.check) as stream:
            current = stream.read()
    except OSError as error:
        print(f"design_grade.py: {error}")
        return 1
    if current != text:
        print(f"design_grade.py: {args.check} is not design.json at core_clk {args.period} ns; "
              f"run flow/design_grade.py --period {args.period} --out {args.check}")
        return 1
    print(f"design_grade.py: {args.check} is design.json at core_clk {args.period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
