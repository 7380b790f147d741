"""No shape of the final GDS may lie on a layer that the seven-layer stack removes."""

import re
import sys

import klayout.db as kdb

REMOVED = ("M8", "M9", "V7", "V8")


def removed_numbers(layer_properties):
    with open(layer_properties) as stream:
        text = stream.read()
    numbers = {}
    for entries in re.findall(r"layer_map\((.*?)\)", text, re.S):
        for name, number in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", entries):
            if name in REMOVED:
                numbers[int(number)] = name
    missing = set(REMOVED) - set(numbers.values())
    if missing:
        sys.exit(f"check_gds_layers: {layer_properties} maps no GDS layer for {' '.join(sorted(missing))}")
    return numbers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds_layers.py LAYOUT.gds KIT.lyt")
    gds, kit_map = sys.argv[1:]
    numbers = removed_numbers(kit_map)

    layout = kdb.Layout()
    layout.read(gds)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            found.append(f"{numbers[info.layer]} ({info.layer}/{info.datatype}): {shapes} shapes")

    watched = ", ".join(f"{name} {number}" for number, name in sorted(numbers.items()))
    if found:
        print(f"FAIL  {gds} has shapes on removed layers: {'; '.join(found)}")
        return 1
    print(f"pass  {gds}: {layout.cells()} cells, nothing on {watched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
