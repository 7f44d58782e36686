#!/usr/bin/env python3
# ============================================================================
#  write_bumps.py  Supply bump feed points on the M9 mesh
# ============================================================================

import argparse
import re
import sys

BUMP_PITCH_UM = 35.0
PAD_UM = 16.0


def mesh_straps(def_path):
    """x of each M9 strap, by supply net, and the die's size, in um."""
    units, die, straps, net = 1000.0, None, {}, None
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(n) / units for n in re.findall(r"-?\d+", line)]
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            wire = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if wire and wire.group(1) == wire.group(3):
                straps.setdefault(net, set()).add(float(wire.group(1)) / units)
    return die, {name: sorted(xs) for name, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern-def", help="layout whose die sets the bump pattern, when the chip's "
                        "bumps stay where the base outline put them")
    arguments = parser.parse_args()

    die, straps = mesh_straps(arguments.def_file)
    if not die or set(straps) != {"VDD", "VSS"}:
        print(f"write_bumps: no M9 mesh of VDD and VSS in {arguments.def_file}")
        return 1

    # The reduced outline keeps the chip's bumps over it and loses those
    # whose pads lie past its east edge.
    outline = "base"
    east_edge = die[2]
    if arguments.pattern_def:
        outline = "reduced"
        die = mesh_straps(arguments.pattern_def)[0]
        if not die:
            print(f"write_bumps: no die in {arguments.pattern_def}")
            return 1

    # Each rail's bumps stand 35 um apart both ways, and the two rails'
    # columns alternate, half a pitch apart.
    columns = int((die[2] - die[0]) // (BUMP_PITCH_UM / 2))
    rows = int((die[3] - die[1]) // BUMP_PITCH_UM)
    x_start = die[0] + ((die[2] - die[0]) - (columns - 1) * BUMP_PITCH_UM / 2) / 2
    y_start = die[1] + ((die[3] - die[1]) - (rows - 1) * BUMP_PITCH_UM) / 2

    points = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    for column in range(columns):
        net = "VDD" if column % 2 == 0 else "VSS"
        x = x_start + column * BUMP_PITCH_UM / 2
        if x + PAD_UM / 2 > east_edge:
            continue
        counts[net] += 1
        under = [strap for strap in straps[net] if abs(strap - x) <= PAD_UM / 2]
        if not under:
            print(f"write_bumps: no {net} strap under the bump column at x = {x:.2f} um")
            return 1
        for row in range(rows):
            y = y_start + row * BUMP_PITCH_UM
            points[net] += [(strap, y) for strap in under]

    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write(f"#  {arguments.out.split('/')[-1]}  Supply bump feed points of the {outline} outline\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Written by scripts/write_bumps.py from {arguments.def_file}"
                  + (f", with the bump pattern of {arguments.pattern_def}" if arguments.pattern_def else "")
                  + ".\n")
        out.write("# Each bump feeds the M9 straps of its rail under its 16 um pad.\n")
        out.write(f"# {counts['VDD']} VDD and {counts['VSS']} VSS columns of {rows} bumps, "
                  f"{BUMP_PITCH_UM:.0f} um apart on each rail.\n\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                out.write(f"    [\"M9\", {x:8.3f}, {y:8.3f}],\n")
            out.write("]\n")
    print(f"write_bumps: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
