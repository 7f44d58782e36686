#!/usr/bin/env python3
# ============================================================================
#  write_pin_order.py  Recorded pin order and places from a layout
# ============================================================================

import argparse
import re
import sys

LINK_PREFIXES  = ("ord_", "rpt_", "tob_")
SOUTH_PREFIXES = ("clk", "rst_n", "ctl_")


def edge_pins(def_path, prefixes):
    """(name, layer, x, y) of each pin whose name starts with a prefix, in um."""
    units, die, pins = 1000.0, None, []
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [float(number) / units for number in match.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        return None, []
    for statement in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not (name and layer and place):
            continue
        x = float(place.group(1)) / units
        y = float(place.group(2)) / units
        bare = name.group(1).replace("\\", "")
        if bare.startswith(prefixes):
            pins.append((bare, layer.group(1), x, y))
    return die, pins


def write_south(def_file, out_path):
    """South pins, west to east, as their places are recorded."""
    die, pins = edge_pins(def_file, SOUTH_PREFIXES)
    if not die or len(pins) != 83:
        print(f"write_pin_order: {len(pins)} south pins found in {def_file}, 83 expected")
        return 1
    if any(y - die[1] > 0.5 for _, _, _, y in pins):
        print("write_pin_order: a south pin is off the south edge")
        return 1

    pins.sort(key=lambda pin: pin[2])
    with open(out_path, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("#  cob_slice.south_pins  South edge pin places, kept from release 1.2\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Written by scripts/write_pin_order.py --edge south from {def_file}.\n")
        out.write("# West to east, with the pin's layer and the centre of its shape in um\n")
        out.write(f"# from the die's lower left corner. Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.\n\n")
        for index, (name, layer, x, y) in enumerate(pins):
            out.write(f"{index:<5d} {name:<14s} {layer:<4s} {x:9.3f} {y:9.3f}\n")
    print(f"write_pin_order: {len(pins)} pins written to {out_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write an edge's pin order and places.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", choices=("west", "south"), default="west")
    arguments = parser.parse_args()

    if arguments.edge == "south":
        return write_south(arguments.def_file, arguments.out)
    die, pins = edge_pins(arguments.def_file, LINK_PREFIXES)
    if not die or len(pins) != 454:
        print(f"write_pin_order: {len(pins)} link pins found in {arguments.def_file}, 454 expected")
        return 1
    if any(x - die[0] > 0.5 for _, _, x, _ in pins):
        print("write_pin_order: a link pin is off the west edge")
        return 1

    pins.sort(key=lambda pin: -pin[3])
    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("#  cob_slice.pin_order  West edge pin order, recorded at RTL freeze\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Written by scripts/write_pin_order.py from {arguments.def_file}.\n")
        out.write("# North to south, with the pin's layer and the centre of its shape in um\n")
        out.write(f"# from the die's lower left corner. Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.\n\n")
        for index, (name, layer, x, y) in enumerate(pins):
            out.write(f"{index:<5d} {name:<14s} {layer:<4s} {x:9.3f} {y:9.3f}\n")
    print(f"write_pin_order: {len(pins)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
