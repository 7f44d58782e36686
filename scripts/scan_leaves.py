#!/usr/bin/env python3
# ============================================================================
#  scan_leaves.py  Scan neighbours by clock tree leaf in a layout
# ============================================================================
"""Counts the scan chain hops whose two registers hang on one leaf of the
clock tree, and how far apart the leaves of the others are. Reads a DEF."""

import argparse
import math
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^(BUF|HB|INV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF)")


def read_def(path):
    components = {}
    nets = {}
    units = None
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None or section == "special":
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            statement, pending = pending, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x), int(y))
            else:
                match = re.match(r"\s*-\s+(\S+)", statement)
                if not match:
                    continue
                head = statement.split("+ ROUTED")[0].split("+ USE")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[match.group(1)] = pins
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return components, nets, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    components, nets, units = read_def(args.def_file)

    driver = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in ("Y", "QN", "GCLK", "Q"):
                driver[net] = (inst, pin)

    # leaf of a register: the tree cell that drives its clock pin
    def leaf_of(inst):
        net = net_of.get((inst, "CLK"))
        if net is None or net not in driver:
            return None
        return driver[net][0]

    hops = 0
    same = 0
    distances = []
    for inst, (master, x, y) in components.items():
        if not REGISTER.match(master):
            continue
        net = net_of.get((inst, "SI"))
        if net is None:
            continue
        source = driver.get(net)
        while source and BUFFER.match(components.get(source[0], ("",))[0]):
            source = driver.get(net_of.get((source[0], "A")))
        if not source or not REGISTER.match(components.get(source[0], ("",))[0]):
            continue
        first, second = leaf_of(source[0]), leaf_of(inst)
        if first is None or second is None:
            continue
        hops += 1
        if first == second:
            same += 1
        else:
            a, b = components[first], components[second]
            distances.append(math.hypot(a[1] - b[1], a[2] - b[2]) / units)
    if not hops:
        sys.exit("no scan hop found")
    distances.sort()
    print(f"hops {hops}")
    print(f"same_leaf {same} ({100.0 * same / hops:.1f}%)")
    print(f"other_leaf {len(distances)}")
    if distances:
        median = distances[len(distances) // 2]
        print(f"leaf_distance_median_um {median:.1f}")
        print(f"leaf_distance_max_um {distances[-1]:.1f}")
        bins = Counter(min(int(d // 10) * 10, 50) for d in distances)
        print("leaf_distance_bins_um " + " ".join(f"{k}-:{bins[k]}" for k in sorted(bins)))


if __name__ == "__main__":
    main()
