#!/usr/bin/env python3
"""Marks the cells that the ECO added on the picture that eco/picture.tcl
draws (the die at 0.2 um a pixel): the update-count registers as yellow
squares, their logic and the readback splice as magenta ones, each with a
dark edge. The picture is drawn again with ImageMagick's convert."""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the die from eco/picture.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.2)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    height = int(die.group(4)) / units
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    registers, logic = [], []
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, _, x, y = match.groups()
        place = (int(x) / units, int(y) / units)
        if name.startswith("u_cdc_access.update_count"):
            registers.append(place)
        elif name.startswith("eco12_"):
            logic.append(place)
    if len(registers) != 16 or not logic:
        sys.exit(f"picture.py: found {len(registers)} update-count registers and {len(logic)} ECO cells")

    draw = []
    for colour, places, size in (("magenta", logic, 3), ("yellow", registers, 5)):
        draw += ["-fill", colour, "-stroke", "black", "-strokewidth", "1"]
        for x, y in places:
            px = x / args.um_per_pixel
            py = (height - y) / args.um_per_pixel
            draw += ["-draw", f"rectangle {px - size:.0f},{py - size:.0f} {px + size:.0f},{py + size:.0f}"]
    subprocess.run(["convert", args.image, *draw, args.out], check=True)
    print(f"picture.py: {len(registers)} registers and {len(logic)} other cells marked in {args.out}")


if __name__ == "__main__":
    main()
