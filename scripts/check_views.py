#!/usr/bin/env python3
# ============================================================================
#  check_views.py  Hand-off views complete and consistent
# ============================================================================

import argparse
import os
import re
import sys

from check_floorplan import Checker

DESIGN = "cob_slice"
TOLERANCE_UM = 0.0005
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


# ============================================================================
#  Reading
# ============================================================================

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path):
    """Port bits, and the number of connections of every net."""
    ports = []
    connections = {}
    body = []
    for line in open(path):
        match = DECLARATION.match(line)
        if match:
            kind, msb, lsb, name = match.groups()
            for bit in bits(name, msb, lsb):
                connections[bit] = 1 if kind != "wire" else 0
                if kind != "wire":
                    ports.append(bit)
        else:
            body.append(line)

    # Module header aside, every name of a net in the body is one pin on it
    text = "".join(body)
    text = text[text.index(";") + 1:]
    for token in TOKEN.findall(text):
        name = token[1:] if token.startswith("\\") else token
        if name in connections:
            connections[name] += 1
    return ports, connections


def read_die(path):
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            return numbers[2] - numbers[0], numbers[3] - numbers[1]
        elif line.startswith("COMPONENTS"):
            break
    return None


def read_lef(path):
    """Size of the design's macro and its pins by use."""
    size = None
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == DESIGN and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif macro == DESIGN and words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = "SIGNAL"
        elif pin and words[:1] == ["USE"]:
            pins[pin] = words[1].rstrip(";")
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return size, pins


def read_liberty(path):
    """Cell names and signal pins, bus members included."""
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    return cells, pins


def read_spef(path):
    """Design name and the names of the nets with parasitics."""
    design = None
    names = {}
    nets = set()
    in_map = False
    for line in open(path):
        if line.startswith("*DESIGN "):
            design = line.split()[1].strip('"')
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"\*\d+\s", line):
            index, name = line.split()[:2]
            names[index] = name
        elif line.startswith("*D_NET"):
            in_map = False
            name = line.split()[1]
            nets.add(names.get(name, name).replace("\\", ""))
        elif in_map and line.strip() and not line.startswith("*"):
            in_map = False
    return design, nets


def listed(names, limit=8):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ============================================================================
#  Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views are whole and agree.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the views were written from")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timing models")
    arguments = parser.parse_args()
    check = Checker()

    # Files
    views = {kind: os.path.join(arguments.views, f"{DESIGN}.{kind}") for kind in ("lef", "v", "spef", "sdc")}
    models = {corner: os.path.join(arguments.views, f"{DESIGN}_{corner}.lib") for corner in arguments.corners}
    for path in [arguments.def_path] + list(views.values()) + list(models.values()):
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        size = os.path.getsize(path) if present else 0
        check.result(present, f"{path} {'holds ' + format(size, ',') + ' bytes' if present else 'is missing or empty'}")
    if check.failures:
        print(f"{check.passes} passed, {check.failures} failed")
        return 1

    ports, connections = read_netlist(views["v"])
    check.result(len(ports) > 0, f"netlist has {len(ports)} port bits")

    # Abstract
    die = read_die(arguments.def_path)
    size, lef_pins = read_lef(views["lef"])
    check.result(die is not None and size is not None
                 and all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, die)),
                 f"LEF size {size} equals the DEF's die {die}")
    signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    supply_pins = {name for name, use in lef_pins.items() if use in ("POWER", "GROUND")}
    missing = set(ports) - signal_pins
    extra = signal_pins - set(ports)
    check.result(not missing and not extra,
                 f"LEF has a pin for each of the {len(ports)} ports"
                 + (f", missing {listed(missing)}" if missing else "")
                 + (f", not in the netlist {listed(extra)}" if extra else ""))
    check.result(supply_pins == {"VDD", "VSS"}, f"LEF supply pins {listed(supply_pins) or 'none'}")

    # Timing models
    for corner, path in models.items():
        cells, pins = read_liberty(path)
        missing = set(ports) - pins
        extra = pins - set(ports)
        check.result(cells == [DESIGN] and not missing and not extra,
                     f"{corner} model has cell {listed(cells) or 'none'} with a pin for each port"
                     + (f", missing {listed(missing)}" if missing else "")
                     + (f", not in the netlist {listed(extra)}" if extra else ""))

    # Parasitics, where a net joins two pins or more
    design, nets = read_spef(views["spef"])
    joined = {name for name, count in connections.items() if count >= 2}
    missing = joined - nets
    check.result(design == DESIGN and nets and not missing,
                 f"SPEF of {design} has {len(nets)} nets, each of the netlist's {len(joined)} joined nets among them"
                 + (f", missing {listed(missing)}" if missing else ""))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
